r24: the derivative with repeaters on the lockup latches' clock, ECO from r23's databases
=========================================================================================

Run r24 is ``make signoff OUTLINE=compact THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit bf4efb6, started at 04:25. That commit changes only the derivative's ECO (``flow/eco_final.tcl`` and its arguments in ``mk/eco.mk``) against run r23's commit 6af6028, so the flow's inputs up to the detailed route are r23's and r19's. The clone took a copy of run r23's build folder without the ECO's variant (``compact_eco``), its sign-off and its GDS, and every tracked file of the clone was dated before the copied databases, so make rebuilt nothing before the ECO (``make -n`` and ORFS's own ``make -n`` for each stage showed no step). Those databases are run r23's, whose SHA-1 equal run r19's (``runs/r23.rst``). The ECO, the fill, final report and GDS, sign-off and the own checks ran in this run.

The change
----------

In run r23 the final round gave each late lockup latch one ``sg13g2_buf_8`` at its clock gate, and that buffer drove the latch's whole wire: 783 um to ``scan_lockup_0_2``, routed by the round's incremental route round the core's west edge over five layers, and sign-off read 294 ps of clock slew at the typical corner against 150 ps. The round now follows that buffer with more ``buf_8`` repeaters on the straight line to the latch, one per 300 um of Manhattan distance (``ECO_FINAL_LATCH_SPAN``), and logs the slew at every pin on the new paths after its last extraction.

A trial of the new step on run r23's repair database (its ``5_2_eco_repair.odb`` with the repair's last extraction, placement estimates for the new nets, no routing) gave each latch three buffers and read, at the slow corner:

.. code-block:: text

   scan_lockup_3_13   888 um   pins on the new path 81 to 83 ps, latch 3.335 ns (was 3.641)
   scan_lockup_0_2    772 um   pins on the new path 72 to 74 ps, latch 3.200 ns (was 3.552)
   clock gate outputs          153 and 135 ps (two buffer loads each, as in run r23)

Routed ECO
----------

The ECO started at 04:25. The repair's routes repeated run r23's counts pass for pass, and the repair's own result, ``5_2_eco_repair.odb`` (written at 07:55), has run r23's SHA-1 (b24b464fcb). The final round then made the same three kinds of change as in r23, with the latches' new paths:

.. code-block:: text

   [INFO FLW-0990] eco_final_limit021296 (sg13g2_buf_8) after u_core.u_regfile.smp_timeout\[2\]$_DFF_PN0_/Q
   [INFO FLW-0989] scan_lockup_3_13/GATE_N at 3.641 ns moved from clknet_4_10__leaf_..gen_word\[3\].u_gate.gated_clk
                   to ..gen_word\[3\].u_gate.gated_clk behind eco_final_latch0_021297 eco_final_latch0_121298 eco_final_latch0_221299 (888 um)
   [INFO FLW-0989] scan_lockup_0_2/GATE_N at 3.552 ns moved ... gen_word\[0\] ... behind eco_final_latch1_021300 eco_final_latch1_121301 eco_final_latch1_221302 (772 um)
   [INFO FLW-0991] shift hold pass 0: 13 endpoints within 0.03 ns      (the same 13 as in r23, -0.0100 to +0.0298 ns)
   [INFO FLW-0991] shift hold pass 1: 0 endpoints within 0.03 ns
   [INFO RSZ-0046] Found 27 endpoints with hold violations.            (functional, within the 0.05 ns margin)
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [INFO FLW-0970] round 3: routed repair changed 46 cells
   [INFO FLW-0971] round 3: 90 nets routed again
   route:            835 123 113 26 26 11 11 0
   antenna rounds:   2 nets (101 11 7 3 0), 1 net (33 2 3 0), then none

The ECO wrote its result at 08:24, 3 hours 59 minutes after it started. Its own view on the extraction of the final routes: setup +0.17 ns, functional hold +0.02 ns (the flow's constraints, with ``scan_en`` free), shift-mode hold +0.02 ns. The clock slew it logged on the new paths, at the slow corner:

.. code-block:: text

   eco_final_latch0_021297/A 191 ps   eco_final_latch0_121298/A 169 ps   eco_final_latch0_221299/A 70 ps   scan_lockup_3_13/GATE_N 47 ps
   eco_final_latch1_021300/A 154 ps   eco_final_latch1_121301/A 206 ps   eco_final_latch1_221302/A 101 ps   scan_lockup_0_2/GATE_N 67 ps

The latch pins are well within the limit, but the first two nets of each path were routed round the core's west edge (x = 340 to 367 um) as in r23: ``eco_final_latch_net1_021299`` runs from the buffer at (551, 1731) west to x = 341 um, down and back east to (505, 1516), about 600 um of wire for 261 um of Manhattan distance. The buffers were placed on the straight line, but the incremental global route found the strip crowded there.

Sign-off
--------

Make went on to the fill, final report and GDS, and ran sign-off from 08:33 to 08:58 (``build/compact/signoff.log``, with ``--record``):

.. code-block:: text

   FAIL  clocks       13 of 15 items passed
                      fail pending/slew/func/typ_1p20V_25C: nothing fails under the pending row ...: remove the row
                      fail pending/slew/shift/typ_1p20V_25C: nothing fails under the pending row ...: remove the row
   OPEN  routing      4 of 5 items passed (top_layer, the 'tool:' row)
   PASS  design size structure bench placement crossings antenna equiv parasitics electrical corners slack
         coverage grid sdc constrained exceptions macros power gatesim ir rtl mutants lvs drc goals
   SIGNOFF FAIL cardamom_compact (not signed off): 26 passed; failed: clocks; open: routing;
         not applicable: lock, frozen, rebuilt, levels, faults, record

The clock check failed only on the two pending rows of run r23's slew miss: no clock pin is over 150 ps at the typical corner in either mode any more (worst 107 ps; the latches' pins 29 and 42 ps). Commit cc9de1d removes the two rows and nothing else. Sign-off was then run again on the same results from a fresh clone of cc9de1d whose ``build`` is this run's folder, with its own ``--out`` (``signoff run signoff/cardamom_compact.toml -D variant=compact_eco -j 6 --record --out build/signoff/cardamom_compact_open``, 08:42 to 09:08). This is the run's verdict, and its ``--record`` figures are in ``runs/signoff.csv``:

.. code-block:: text

   PASS  design size structure placement bench antenna crossings coverage equiv grid parasitics electrical
         corners slack clocks constrained sdc exceptions power ir macros lvs gatesim rtl mutants drc goals
   OPEN  routing      4 of 5 items passed (top_layer, the 'tool:' row)
   SIGNOFF OPEN cardamom_compact (not signed off): 27 passed; open: routing;
         not applicable: lock, frozen, rebuilt, levels, faults, record

In both, setup is +0.167 ns (func, slow corner; ``answer_word[5]`` from the hash way read, as in r19), hold +0.018 ns (fast corner, both modes; a scan input of the attach table), clock slew 107 ps, no pin over a slew or capacitance limit, DRC 0, LVS and antenna clean, static IR drop 0.106%, power 65.45 mW in the sustained run, cell area 791,989 um2.

The lock check is not applicable in these clones, which lie where the locked limits cannot be reached. In the project's working checkout at commit cc9de1d, ``signoff run signoff/cardamom_compact.toml --only lock`` and the same for ``signoff/cardamom.toml``, each with its own ``--out``, passed (3 of 3 items each).

Own checks
----------

Every own check passed on the ECO's final database and each fault target failed as required (``build/compact/own_checks.log``):

.. code-block:: text

   FLOORPLAN CHECK PASS (utilization 54.0%, scan chains 1687 1686 1687 1684)
   SCAN PASS, RESET X PASS
   UTILIZATION PASS: 53.99% of the free core area, target 54% +/- 0.5
   core_clk registers            5909 pins  max 3.452 ns  (latest scan_lockup_3_13/GATE_N)
     on the rising edge          5904 pins  max 3.273 ns  (gen_slot[2].gen_word[3].data[0]/CLK)
     on the falling edge            5 pins  max 3.452 ns
   INSERTION PASS: 3.452 ns to the latest core_clk register, limit 3.5 ns
   CURRENT PASS: worst 0.211 of the technology LEF's DC limit
   LATENCY PASS: 12.04 core cycles (102.43 ns) pad to pad, limit 13 cycles (110.63 ns)
   SIGNAL LAYERS PASS: no wire or via of 37568 signal and clock nets above Metal5; ports above it lie on bond pads
   PAD MAP PASS: 67 pads and 68 leads as in doc/compact/pad_map.rst

``make signoff`` exited non-zero, since the first sign-off said ``SIGNOFF FAIL``.

The latch ``scan_lockup_3_13`` is 48 ps inside the insertion limit. The trial read 3.335 ns on placement estimates; the repeaters' detours round the west edge added about 0.12 ns. Release 1.1 has 0.14 ns at its latest latch.

The picture is the ECO's final database (``r24/layout_final.png``); the worst setup and hold paths of every mode and corner, ten per class, are in ``r24/worst_paths.txt`` (``flow/worst_paths.py`` on the first sign-off's timing tables). The flow before the ECO is run r23's, whose global route and congestion are run r17's (``r17/congestion_pass10.png``).

Release check and hand-off
--------------------------

``signoff run signoff/cardamom_compact.toml -D variant=compact_eco -j 8 --release --out build/signoff/cardamom_compact_release`` on the same results at cc9de1d says ``SIGNOFF FAIL cardamom_compact (not signed off): 28 passed; failed: routing``, on the ``top_layer`` item alone, since the release bars allow nothing open; release 1.1 gets the same verdict.

From this run, in the clone of cc9de1d: ``make board-timing-doc OUTLINE=compact BOARD_TIMING_RUN=r24`` wrote ``doc/compact/board_timing.rst``; ``make views OUTLINE=compact VIEWS_SIGNOFF=build/signoff/cardamom_compact_open`` and ``make views-commit`` with the same arguments wrote ``views/compact/`` from the ``SIGNOFF OPEN`` run's folder (summary: verdict OPEN, DRC, LVS and IR pass, drop 0.106% VDD and 0.086% VSS); ``make pad-table OUTLINE=compact`` on the final database printed the pad table of ``doc/compact/pad_map.rst`` line for line. CI (``.ci/run`` under ``env -i`` with an empty ``HOME``, four threads) passed at bf4efb6 in 13 minutes 45 seconds and at 6fb8517 in 12 minutes 15 seconds, beside this run.
