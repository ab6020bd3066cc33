r29: the mended RTL from a clean checkout to sign-off
=====================================================

Run r29 builds commit 1a9cca7, the mended RTL with ``LOOKUP_COUNT`` now counted where the east output registers take a decision beat (review row B11), in a fresh clone with an empty build folder: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from 04:26. Its flow, constraints and sign-off configuration up to the detailed route are run r28's (the west-mouth hold, the pin-dense padding and 30 route passes). The routed ECO changed three times during the run, and the clone was fast-forwarded each time before the ECO ran again from the routed database:

- a7d65ca, before the ECO first started: the incremental global route of each repair round may finish with overflow, and the detailed router decides (the trial below).
- 090f365, with the ECO stopped in its first round at 05:53: the congested marks are taken off the guides before each detailed route of the ECO.
- d8162e1, after the ECO stopped at 06:42 in its sizing round: the pin-dense padding is taken off before the antenna rounds.

Make ran the ECO again from the routed database each time, so every stage before it ran once. Counted without the two stopped ECOs, the run took about 3 hours: 79 minutes to the routed database, 4 minutes of the base variant's finish, 49 minutes of ECO, 5 minutes of GDS, 39 minutes of sign-off and 6 minutes of own checks.

Flow to the routed database
---------------------------

========================== ============ ==========================================================
Stage                      Time         Result
========================== ============ ==========================================================
Synthesis to clock tree    16 minutes   setup -3.47 ns after global placement, +0.026 ns after the repair in detailed placement, -1.90 ns after the tree
Global route               11 minutes   no overflow; 5.41 m of wire; setup -2.22 to -1.37 ns (TNS -12.5 ns), hold +0.033 ns
Detailed route             52 minutes   no marker after pass 10 (counted from 0)
========================== ============ ==========================================================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 34137.     (pass 0)
   [INFO DRT-0199]   Number of violations = 15791.
   [INFO DRT-0199]   Number of violations = 14728.
   [INFO DRT-0199]   Number of violations = 1630.
   [INFO DRT-0199]   Number of violations = 381.
   [INFO DRT-0199]   Number of violations = 264.
   [INFO DRT-0199]   Number of violations = 57.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.        (pass 10)

================================================ ============ ============
Point                                            r28          r29
================================================ ============ ============
Setup after global placement                     -3.63 ns     -3.47 ns
Setup after the tree                             -1.83 ns     -1.90 ns
Setup after the global route's repair            -2.18 ns     -1.37 ns
Wire after the global route                      5.64 m       5.41 m
Markers after the fourth pass                    511          381
Pass with no marker left (counted from 0)        9            10
================================================ ============ ============

The RTL change moves one count enable and adds two gates, so the two builds differ by the placer's response to a slightly different netlist. The worst paths after the global route's repair end again at ``u_hash_bank.pend_index``, 0.8 ns better than r28's.

.. image:: r29/layout_routed.png
   :width: 300

ECO trial on run r28's routed database
--------------------------------------

Run r28's ECO had stopped in its second round with GRT-0116 and no congestion report. The trial ran that ECO again on r28's routed database with the incremental global route allowed to finish with overflow and with ``-verbose``. Its table shows why the overflow says little. The incremental route counts the nets that it routes and not the wires around them:

.. code-block:: text

   round 1: 204 nets routed again
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          239507          6644            2.77%             0 /  1 /  1
   Total          1499485         26057            1.74%             0 /  1 /  1
   [WARNING GRT-0115] Global routing finished with congestion.

The second round's detailed route then came down from 9,587 markers to none at pass 13, counted from 0 (60 minutes on six threads). The first antenna round then stopped with ``[ERROR DRT-0352] Input route guides are congested``, on guides that the antenna repair's incremental route had marked. Commit 090f365 takes such marks off before every detailed route of the ECO and logs their count (none were marked in r29). The trial also logged where legalization put the new cells: hold buffers at the expander list's pins inside the column went up to 170 um to the nearest free row. The ECO now logs every move over 20 um.

Routed ECO
----------

The ECO ran on eight threads from an extracted setup of -1.25 ns (TNS -12.3 ns, hold -0.04 ns), against r28's -2.78 ns:

.. code-block:: text

   worst slack max -1.25        (before the ECO, extracted)
   worst slack max -0.76        (round 0, after sizing on the extraction)
   [INFO FLW-0985] round 0: 12 drive buffers on 12 paths within 0.1 ns
   [INFO FLW-0970] round 0: routed repair changed 94 cells
   [INFO FLW-0971] round 0: 293 nets routed again
   worst slack max 0.10         (after round 0's route, extracted)
   worst slack min 0.02
   [INFO FLW-0970] round 1: routed repair changed 8 cells
   [INFO FLW-0986] antenna round 0: 114 nets over the ratio    (224 diodes)
   [INFO FLW-0986] antenna round 1: 11 nets over the ratio     (16 diodes)
   [INFO FLW-0986] antenna round 2: 0 nets over the ratio
   worst slack max 0.12         (before the sizing round, extracted)

In that ECO, started at 05:59, the sizing round's placement check then stopped it at 06:42:

.. code-block:: text

   [WARNING DPL-0011] Padding check failed (16).
   [ERROR DPL-0033] detailed placement checks failed.

The antenna repair had put its 16 diodes of the second round beside pin-dense gates without the padding's free site. The padding serves the legalization of the repair rounds, so commit d8162e1 takes it off before the antenna rounds, and the ECO ran again from the start at 06:43.

The ECO that ran from 06:43 repeated that pass up to the sizing round and ended at 07:32 (49 minutes). The sizing round changed 4 cells and routed 12 nets again, and its antenna rounds put 2 more diodes on one net:

.. code-block:: text

   [INFO FLW-0970] round 2: routed repair changed 4 cells
   [INFO FLW-0971] round 2: 12 nets routed again
   [INFO FLW-0986] antenna round 0: 1 nets over the ratio
   [INFO FLW-0986] antenna round 1: 0 nets over the ratio
   worst slack max 0.12         (the ECO's result, extracted)
   worst slack min 0.02
   tns max 0.00

Every detailed route of the ECO ended with no marker: 2,683 to none in the first round, 302 to none in the second, 6,807 and 697 to none in the antenna rounds, 160 and 66 to none in the sizing round and its antenna round. No guide was marked congested in any of them.

Sign-off
--------

The GDS was finished with seal ring and fill, and ``signoff run signoff/cardamom.toml -D variant=eco -j 8 --record`` ran from 07:38 to 08:17 (39 minutes), and the own checks took 6 minutes more. The verdict is ``SIGNOFF OPEN``: 27 checks pass, and the one open check, routing, fails only on its ``top_layer`` item, whose pending row is a 'tool:' row. Lock, frozen, rebuilt, levels, faults and record had nothing to judge in the clone (the lock is compared in CI, and ``--record`` wrote the figures instead of comparing them).

.. code-block:: text

   PASS  slack      setup/func/slow_1p08V_125C: 0.12064 ns, u_core.u_discovery.list_word[58] to list_match_q
                    hold/func/fast_1p32V_m40C: 0.021137 ns, gen_way[3].access_address[1] to u_dispatch.header[3]/SCD
   PASS  electrical 0 pins over slew, capacitance or fanout in either mode at any corner
   PASS  clocks     slew/func/typ_1p20V_25C: 113.34 ps (at most 150); link_clk port skew 0.337 ns (at most 0.5)
   PASS  antenna    0 nets break an antenna rule
   PASS  ir         drop/VSS 0.12008 %, drop/VDD 0.069667 % (at most 3)
   PASS  drc        3 of 3 items passed;  PASS  lvs  25 of 25 items passed
   PASS  mutants    26 of 30 (86.7%) and 19 of 20 in control logic;  PASS  coverage  lines 97.66%, branches 95.89%
   OPEN  routing    fail top_layer: 47 nets above Metal5 (the bond-pad ports) [open: tool: ...]
   SIGNOFF OPEN cardamom (not signed off): 27 passed; open: routing

Bench, gate-level simulation, equivalence, crossings, structure, placement, macros, grid, power (65.55 mW in the workload), parasitics, corners, SDC, constrained and exceptions pass as well. The hold slack is the same in both modes at the fast corner (+0.021 ns, a scan input of ``u_dispatch.header[3]``).

The own checks then ran on the final database and sign-off's extraction:

.. code-block:: text

   FLOORPLAN CHECK PASS        (utilization open: 51.7% of the free core area, target 54%)
   SCAN PASS                   chain lengths 1696 1694 1696 1694
   RESET X PASS                (the RTL as written and as elaborated)
   UTILIZATION FAIL: 51.72% of the free core area, target 54% +/- 0.5
   INSERTION PASS: 3.171 ns to the latest core_clk register, limit 3.5 ns
   CURRENT PASS: worst 0.141 of the technology LEF's DC limit
   LATENCY PASS: 12.02 core cycles (102.31 ns) pad to pad, limit 13 cycles (110.63 ns)
   SIGNAL LAYERS PASS: no wire or via of 37963 signal and clock nets above Metal5; ports above it lie on bond pads
   PAD MAP PASS: 67 pads and 68 leads as in doc/pad_map.rst

Every fault target failed as it must. ``make signoff`` exits non-zero because sign-off is not ``PASS`` and utilization misses its band, which is the pending row of the fixed outline.

The paths of the synchronous clears (review row B10) were reported in our own OpenSTA session on sign-off's netlist and extraction of each corner, with the functional SDC and derates of 0.95 and 1.05, from ``core_hold``, ``core_tail[0]``, ``core_tail[1]`` and ``read_clear``: worst setup +0.655 ns at the slow corner (into ``u_regfile.answer_word[33]``) and worst hold +0.185 ns at the fast corner (the scan input of ``u_discovery.general_phys[4]``). ``link_hold`` has no register of its own name in the netlist, so its paths were not listed apart; sign-off's slack check times every path, these included.

============================================ ============= ============= =============
Figure                                       r16 (1.1)     r28 base      r29
============================================ ============= ============= =============
Setup, slow corner, extracted                +0.074 ns     -2.784 ns     +0.121 ns
Hold, fast corner, both modes                +0.017 ns     -0.029 ns     +0.021 ns
Clock slew, worst pin, typical               129 ps        303 ps        113 ps
Antenna nets                                 0             141           0
Static IR drop, VDD and VSS                  0.073, 0.072% 0.074, 0.083% 0.070, 0.120%
Power in the workload                        65.1 mW       65.6 mW       65.55 mW
Utilization of the free core area            51.53%        51.66%        51.72%
Core clock insertion                         3.357 ns      not run       3.171 ns
Pad-to-pad latency                           12.04         not run       12.02
============================================ ============= ============= =============

r28's column is its routed database before the ECO, which sign-off judged with its own ``--out``.

Release bars and hand-off
-------------------------

``signoff run signoff/cardamom.toml -D variant=eco --release -j 8 --out build/signoff-release`` on the same results, in the same clone at commit d8162e1, ran from 08:34 to 08:58 and says ``SIGNOFF FAIL``: 28 checks pass, the record check among them (17 of 17 figures within 2% of the recorded ones), and routing fails on its ``top_layer`` item, since the release bars allow nothing open. The hand-off views and the board timing tables were built from this run (``make views-commit`` and ``make board-timing-doc BOARD_TIMING_RUN=r29`` in the same clone).
