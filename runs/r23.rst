r23: the derivative with the ECO's final round, from a clean checkout
=====================================================================

Run r23 is ``make signoff OUTLINE=compact THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 250a10e with an empty build folder, started at 22:24. The clone was fast-forwarded to commit 6af6028 at 23:39, during its detailed route. That commit changes only ``flow/eco_final.tcl``, the derivative's ECO script, which OpenROAD reads when the ECO starts (23:45), so the run is that of commit 6af6028. Against run r19 (669f951) the flow's inputs up to the detailed route are unchanged, and the ECO runs ``flow/eco_final.tcl``: ``flow/eco.tcl``'s repair, then the final round in the same session.

Flow
----

Every stage database has run r19's SHA-1 but the global route's, which has another byte pattern with the same log, as in run r21. The detailed route repeated r19's counts and ended clean at its 20th pass.

========================== ============ ============
Database                   r19          r23
========================== ============ ============
3_3_place_gp               5fc9ad2c15   5fc9ad2c15
3_4_place_resized          4a47e7fb35   4a47e7fb35
3_5_place_dp               07d4a185c7   07d4a185c7
4_1_cts                    f8ff793bf5   f8ff793bf5
5_1_grt                    9e8d0b867f   a6f8343b75
5_2_route                  1850581bae   1850581bae
5_3_fillcell               f9a83d6c37   f9a83d6c37
6_final                    678a5cb620   678a5cb620
========================== ============ ============

Routed ECO
----------

The repair's routes repeated run r19's counts pass for pass:

.. code-block:: text

   round 0:           7854 1895 1623 839 743 441 398 395 263 232 191 116 116 111 111 111 104 675 59 19 19 0
   round 1:           1742 504 438 306 244 211 94 26 26 3 0
   antenna round 0:   10755 2879 2618 981 620 362 216 193 89 64 39 20 20 2 2 2 0
   antenna rounds 1 to 3:  1045 100 72 33 33 0, 15 0, 14 0; round 4 found none
   sizing round:      1171 265 199 30 22 22 1 1 ... 0, then no antenna

The repair wrote its result at 03:01, 3 hours 16 minutes after the ECO started, with the same view as r19's at its end (setup +0.17 ns, hold +0.04 ns), and the final round began in the same session. Its drive buffer step made the three changes:

.. code-block:: text

   [INFO FLW-0990] eco_final_limit021296 (sg13g2_buf_8) after u_core.u_regfile.smp_timeout\[2\]$_DFF_PN0_/Q
   [INFO FLW-0989] scan_lockup_3_13/GATE_N at 3.641 ns moved from clknet_4_10__leaf_..gen_word\[3\].u_gate.gated_clk
                   to u_core.u_smp_buffer.gen_slot\[2\].gen_word\[3\].u_gate.gated_clk behind eco_final_latch021297
   [INFO FLW-0989] scan_lockup_0_2/GATE_N at 3.552 ns moved ... gen_word\[0\] ... behind eco_final_latch121298
   [INFO FLW-0991] shift hold pass 0: 13 endpoints within 0.03 ns
   [INFO FLW-0992] eco_final_hold021299 before u_core.u_msg_fifo.u_open_sync.stage1$_DFF_PN0_/D (slack -0.0100 ns)
   [INFO FLW-0992] eco_final_hold121300 before u_core.u_msg_fifo.u_rptr_sync.stage1[1]$_DFF_PN0_/D (slack 0.0041 ns)
   [INFO FLW-0992] eco_final_hold221301 before u_core.u_msg_fifo.u_rptr_sync.stage1[2]$_DFF_PN0_/D (slack 0.0166 ns)
   ... 9 more, 8 of them at gen_slot[2].gen_word[3].data[*]/SCD (+0.022 to +0.030 ns)
   [INFO FLW-0991] shift hold pass 1: 0 endpoints within 0.03 ns
   [INFO RSZ-0046] Found 27 endpoints with hold violations.   (functional, within the 0.05 ns margin)
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [INFO FLW-0970] round 3: routed repair changed 42 cells
   [INFO FLW-0971] round 3: 86 nets routed again

The ECO's view reads the latch at 3.641 ns, exactly ``check-insertion``'s figure on run r19, and the open synchronizer at -0.0100 ns, exactly sign-off's shift-mode figure. The eight ``gen_word[3]`` endpoints came within the margin because the latch's buffer loads that clock gate a little more. The round's incremental route counted 687, 142, 120, 34, 34 markers in its first passes.

The round's route ended clean at its ninth pass (687 142 120 34 34 13 10 10 0), one antenna round routed one net (39 markers, then 0), and the ECO wrote its result at 03:33, 3 hours 48 minutes after it started. Its own view on the extraction of the final routes:

.. code-block:: text

   worst slack max 0.17
   worst slack min -0.02      u_core.u_east_tx.east_data[12]$_DFF_PN0_/SCD, group dec_clk_q
   tns max 0.00
   shift mode (test mode case turned over), worst hold: +0.04 ns at gen_slot[2].gen_word[3].data[57]/SCD

The one hold miss in that view is a scan input of the east output registers, in the flow's functional constraints, which leave ``scan_en`` free so that the shift paths get hold repair. It follows a moved lockup latch, which now opens earlier; the round's hold repair saw it on estimated wires and left it 0.02 ns short on the routed ones. Sign-off's functional mode holds ``scan_en`` low.

Sign-off
--------

Make went on to the fill, final report and GDS (``make gds-final``) and started sign-off at about 03:35. Its results at 03:53, before the run was stopped to land:

.. code-block:: text

   FAIL  electrical   fail pending/capacitance/*/slow_1p08V_125C: nothing fails under the pending row ... remove the row
   FAIL  slack        fail pending/hold/shift/fast_1p32V_m40C: nothing fails under the pending row ... remove the row
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 294.44 ps (at most 150), scan_lockup_0_2/GATE_N; 1 of 6758 pins over
                      fail slew/shift/typ_1p20V_25C: 294.44 ps (at most 150), scan_lockup_0_2/GATE_N; 1 of 6758 pins over
   OPEN  routing      4 of 5 items passed (top_layer, the 'tool:' row)
   PASS  design size structure bench placement antenna crossings equiv parasitics corners grid coverage macros
         sdc exceptions constrained power ir gatesim lvs rtl

Two of run r19's three misses are gone: no pin is over its capacitance limit, and shift-mode hold is met (worst +0.0396 ns at the fast corner; functional hold at the fast corner is met too). Their pending rows were removed, as sign-off asks. One new miss came with the round: the buffer that now clocks ``scan_lockup_0_2`` stands at its clock gate and drives the latch's whole wire, and the latch's clock pin sees 294 ps of slew against the 150 ps limit. The round must place that buffer near the latch or drive the wire harder; it is a pending row. ``scan_lockup_3_13``'s pin is within the limit.

Sign-off then passed DRC and the mutants and ended ``SIGNOFF FAIL cardamom_compact (not signed off): 24 passed; failed: slack, clocks, electrical; open: routing``, where slack and electrical fail only on the two stale pending rows. The own checks ran as far as ``check-insertion`` before the run was stopped at 04:05 to land:

.. code-block:: text

   FLOORPLAN CHECK PASS (utilization 54.0%, scan chains 1687 1686 1687 1684), fault target fails as required
   SCAN PASS, RESET X PASS, each fault target fails as required
   UTILIZATION PASS: 53.98% of the free core area, target 54% +/- 0.5
   core_clk registers   5909 pins  max 3.249 ns (latest gen_slot[2].gen_word[3].data[0]/CLK)
     on the falling edge   5 pins  max 3.069 ns (latest scan_lockup_3_13/GATE_N)
   INSERTION PASS: 3.249 ns to the latest core_clk register, limit 3.5 ns

The latch went from 3.641 to 3.069 ns. The rising-edge maximum rose from 3.145 to 3.249 ns, at the registers behind the same clock gate, which now also drives the latch's buffer. The pending row ``compact_insertion`` is removed. ``check-current``, ``check-latency``, ``check-signal-layers`` and ``check-pad-map`` did not run.

The next session ran those four checks and their fault targets in the same clone on r23's results, with the signoff target's own arguments (``make -k check-current ... check-pad-map-fault OUTLINE=compact CHECK_ODB=... SPEF=<sign-off's slow extraction> THREADS=4``):

.. code-block:: text

   CURRENT PASS: worst 0.211 of the technology LEF's DC limit          (fault: CURRENT FAIL ... on Metal1)
   LATENCY PASS: 12.04 core cycles (102.43 ns) pad to pad, limit 13     (fault: LATENCY FAIL: 13.37 core cycles)
   SIGNAL LAYERS PASS: no wire or via of 37564 signal and clock nets above Metal5   (fault: 1 net)
   PAD MAP PASS: 67 pads and 68 leads as in doc/compact/pad_map.rst    (fault: 5 items, west_data[4] and [5])

Every own check thus passed on r23's result, each fault target failing as required; sign-off's clock slew miss stands.
