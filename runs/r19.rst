r19: compact derivative with 30 detailed-route passes
=====================================================

Run r19 is ``make signoff OUTLINE=compact THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 669f951, pinned to seven cores (eight threads). Against run r17 it changes one setting of the derivative: each detailed route may run 30 passes instead of 10 (``DETAILED_ROUTE_END_ITERATION``). It started at 11:36.

Everything up to the detailed route is run r17's. The databases after global placement, detailed placement, the tree and the global route have r17's SHA-1 (``5fc9ad2c15``, ``07d4a185c7``, ``f8ff793bf5``, ``9e8d0b867f``), so run r17's figures for those stages stand: no overflow, setup -0.894 ns on one endpoint after the global route's repair, 53.67% of the free core area.

Detailed route
--------------

The first ten passes repeat run r17's counts exactly. The router then went on:

.. code-block:: text

   passes 0-9:   41968 22050 21285 4115 1674 1000 658 471 337 307
   passes 10-19: 99 75 70 57 57 57 1 1 1 0

The route ended clean after 20 passes in 1 hour 20 minutes (run r16: 38 minutes, 10 markers left for the ECO). The 57 markers that held for three passes lay in a dozen spots at x = 530 to 575 um, y = 1390 to 1760 um, each among ``a22oi_1`` and ``nand4_1`` gates of the read selects (for example ``_30007_``, ``_30008_``, ``_30010_`` at (572, 1438)).

.. image:: r19/layout_routed.png
   :width: 300

The picture is the detailed route before the ECO (``compact`` variant).

Routed ECO
----------

The ECO started at 13:17. Its own view of the routed database before repair was the same as in run r17 (-7.66 ns of recovery on the detoured reset net, hold -0.12 ns), and its first round's sizing and buffering took setup to no violation in that view. Its incremental routes, each with up to 30 passes, ended clean where run r17's had stopped at 80, 137, 285 and 382 markers:

.. code-block:: text

   round 0 (168 cells changed):  7854 1895 1623 839 743 441 398 395 263 232 191 116 116 111 111 111 104 675 59 19 19 0
   round 1 (13 cells):           1742 504 438 306 244 211 94 26 26 3 0
   antenna round 0 (128 nets):   10755 2879 2618 981 620 362 216 193 89 64 39 20 20 2 2 2 0
   antenna round 1 (12 nets):    1045 100 72 33 33 0
   antenna rounds 2 and 3 (1 net each): 15 0, and 14 0; round 4 found none
   sizing round (13 cells):      1171 265 199 30 22 22 1 1 ... 0
   antenna round after sizing:   0 nets over the ratio

The routes took 73, 28 and 54 minutes, against a few minutes each in run r16. After the fifth pass most passes ran on one thread (their CPU time equals their elapsed time, 2 to 7 minutes a pass), since the remaining markers sat in one spot of the west strip.

The ECO ended at 16:50, 3 hours 33 minutes after it started (run r16: 61 minutes), with no router marker and no antenna. Its own view on the extraction of its final routes, at the slow corner for setup and the fast corner for hold:

.. code-block:: text

   worst slack max 0.17
   worst slack min 0.04
   tns max 0.00

The slew and fanout lists of that view hold the same kinds of item as run r16's, which sign-off passed: the output pads' own slew limit under the board's 10 pF, which sign-off takes from the pad's tables, and nets over the fanout limit only by their antenna diodes.

The run then went on to the final report and was stopped at 16:51, before the GDS and sign-off, so that the work could land.

Sign-off
--------

The run was continued in the same clone, still at commit 669f951, with ``make signoff OUTLINE=compact THREADS=8 SIGNOFF_ARGS=--record`` at 17:04. Make found every stage up to the ECO up to date and ran the ECO variant's fill cells, final report and GDS, then sign-off (17:07 to 17:33) and the own checks (to 17:44). The clock tree, routes and ECO are therefore those described above.

.. code-block:: text

   PASS  design size structure bench crossings equiv placement parasitics corners antenna coverage clocks
         sdc exceptions constrained grid power macros ir gatesim rtl lvs mutants drc goals
   FAIL  electrical   capacitance/func/slow_1p08V_125C: 1 pins over; worst
                      u_core.u_regfile.smp_timeout[2]$_DFF_PN0_/Q 601.5 fF (at most 600)
   FAIL  slack        hold/shift/fast_1p32V_m40C: -0.009993 ns, u_core.u_msg_fifo.rd_alive$_DFF_PN0_/Q to
                      u_core.u_msg_fifo.u_open_sync.stage1$_DFF_PN0_/D; 1 of 15028 endpoints miss
   OPEN  routing      4 of 5 items passed (top_layer, the 'tool:' row)
   SIGNOFF FAIL cardamom_compact (not signed off): 25 passed; failed: slack, electrical; open: routing

.. image:: r19/layout_final.png
   :width: 300

The picture is the final database of the ECO variant (``compact_eco``).

The lock check reads not applicable in the clone, which has no lock beside it; ``make test`` in the checkout compares the lock. ``signoff run signoff/cardamom_compact.toml -D variant=compact_eco --release`` on the same results, with its own ``--out`` (18:53 to 19:09, seven threads), says ``SIGNOFF FAIL``: 26 checks pass (the record check too), and routing fails on its ``top_layer`` item beside slack and electrical, since nothing may be open at a release.

================================ ==================== ==================== =========================
Figure                           Release 1.1 (r16)    r19                  Specification
================================ ==================== ==================== =========================
Setup, slow corner               +0.074 ns            +0.167 ns            no negative slack
Hold, functional, fast corner    +0.025 ns            +0.042 ns            no negative slack
Hold, shift, fast corner         +0.017 ns            -0.010 ns            no negative slack
Pins over capacitance limits     0                    1 (601.5 of 600 fF)  none
Router violations, DRC, LVS      0, clean, clean      0, clean, clean      clean
Utilization (check-utilization)  51.53%               53.93%               54% +/- 0.5
Core clock insertion             3.357 ns             3.641 ns             3.5 ns
Static IR drop                   0.073%               0.106%               3% per rail
Current density (check-current)  0.213 of the limit   0.211 of the limit   technology LEF DC limits
Pad-to-pad latency               12.04 cycles         12.04 cycles         13 core cycles
Power in the workload            65.1 mW              65.4 mW              (not bounded)
Cells, cell area                 38,005, 791,980 um2  37,680, 791,167 um2
================================ ==================== ==================== =========================

The outline meets its purpose: 53.93% of the free core area, inside the band, with the same cell area as release 1.1 to within 0.1%. Three targets miss, each by a small amount:

- Hold in shift mode. The worst path is release 1.1's worst too: ``rd_alive`` into the message FIFO's open synchronizer, whose link-side capture clock passes the test clock mux and the link clock's delay cells. It already has two ``dlygate4sd3_1`` cells. The routed ECO repairs hold in its functional session only, where this path crosses clocks and has no hold check, so nothing repairs it in shift mode. The read-pointer synchronizer inputs follow at +0.004, +0.017 and +0.026 ns.
- Capacitance. ``smp_timeout[2]`` (``sdfrbpq_2``, the largest size) drives about 2.2 mm of wire from the register file in the north-west, along the north band and down the east strip, to the buffer in front of the discovery engine's timeout compare. The ECO's own final view lists it 1.3 fF over. Its last round only sizes, and the driver has no larger size.
- Core clock insertion (``check-insertion``). The latest pin is a falling-edge one, the scan lockup latch ``scan_lockup_3_13``, as in release 1.1 (3.357 ns). The core clock pad's input buffer falls 0.21 ns slower than it rises (fast corner, 0.265 against 0.053 ns), and the latch sits behind the SMP buffer's clock gate and five buffer levels at the die's north edge. The rising-edge maximum is 3.145 ns (release 1.1: 2.945 ns), so the derivative's tree is about 0.2 ns later, which takes the latch over the limit.

Every other own check passes, each fault target fails as it must:

============================ ============================================================ =======
Check                        Result                                                       Fault
============================ ============================================================ =======
``check-floorplan``          pass                                                         fails
``check-scan``               pass, chains of 1687, 1686, 1687 and 1684 registers          fails
``check-reset-x``            pass                                                         fails
``check-utilization``        53.93% of the free core area, inside 54% +/- 0.5              fails
``check-insertion``          3.641 ns at the slow corner, extracted: miss                 fails
``check-current``            0.211 of the DC limit                                        fails
``check-latency``            12.04 core cycles (102.43 ns) pad to pad                     fails
``check-signal-layers``      pass                                                         fails
``check-pad-map``            67 pads and 68 leads as in the compact pad map               fails
============================ ============================================================ =======

The worst setup and hold paths of every mode and corner, ten per class, are in ``r19/worst_paths.txt`` (``flow/worst_paths.py``). The least setup slack, +0.167 ns, is a hash way read into the register file's ``answer_word``, then the attach table's compare (+0.30 ns). The global route is run r17's (the same log and the same databases before and after it), so its congestion map is ``r17/congestion_pass10.png``.

Final ECO round
---------------

A script on the ECO's result, in shift mode on the ECO's last extraction, puts a ``buf_8`` beside a driver of the largest size over its capacitance limit (``smp_timeout[2]``) and a ``dlygate4sd1_1`` in front of each shift-mode hold endpoint within 0.03 ns (the four synchronizer inputs of the message FIFO). A third change moves each falling-edge latch over 3.35 ns of insertion from its leaf to its clock gate's output. Its own view then read hold +0.04 ns, no core pin over its capacitance limit, and ``scan_lockup_3_13`` at 2.733 ns instead of 3.641 ns. In shift mode it also picks six other lockup latches, four of them on the message FIFO's link-side clocks, which the functional insertion target does not count.

Routing those changes took three tries:

- Routing only the nets that the changes touched, in a new session on the ECO's result: the detailed router stopped with DRT-1231 on a hash way's ``A_DIN[0]``, on a net that the ECO had buffered. With that net's wire removed as well it went on, but left 15 to 24 shorts at its worker boundaries (``smp_timeout[2]`` against ``net15191`` on Metal2 at x = 1732.3 um every 50.4 um) through 30 passes, also with the new wires held to the old guides and with the shorted nets routed again.
- The same cells put into the flow's detailed route of this run (before the ECO) routed clean in a new session within four passes (17, 4, 5, 0 markers), and so they did after that database had been through the ECO's extraction and wire restore once. The trouble therefore lies in what the ECO's own incremental routes leave in the database, not in the changes or in the wire restore.
- Commit 2e5788e made the round a stage of ``make signoff OUTLINE=compact`` (``flow/eco_final.tcl``, flow variant ``compact_final``): after the changes it removes every signal wire and routes the whole design again from the ECO's guides. The release kept its single ECO variant. The clone was fast-forwarded to 2e5788e at 19:39, which left every earlier stage's inputs as they were (make found them up to date), and the run went on from the ECO's database with ``make signoff OUTLINE=compact THREADS=8 SIGNOFF_ARGS=--record``.

The full route converged more slowly than the flow's own detailed route of this run and did not end clean:

.. code-block:: text

   passes 0-9:   44002 23279 22145 5196 2111 1494 1175 849 613 494
   passes 10-19: 281 204 184 127 110 110 103 103 65 44
   passes 20-29: 44 21 21 21 21 21 21 20 20 17
   antenna round 0: 89 nets over the ratio

The 17 markers (11 shorts, 6 spacing) sit at x = 548 to 568 um, y = 1747 to 1750 um on Metal2 and Metal4, the west strip's read-select spot of runs r17 to r20, and at (794 to 797, 1554) um on Metal5 beside the column's west edge. The route took 2 hours 8 minutes on eight threads (19:41 to 21:49). The run was stopped at 21:57 in the diode repair's route, so that the work could land, and commit ac0430e took the stage out again: it does not give a clean route, and ``make signoff OUTLINE=compact`` builds r19's signed result as recorded above without it. The round's script stays in commit 2e5788e.

The misses above therefore stand. Two ways on are open: the same changes made inside the ECO's own session before its result is written (where the ECO's incremental routes work, but a full run takes about 6.5 hours), or a full route from the guides given more passes or the west strip's read selects spread before the ECO.

What was not run
----------------

- No views, board timing tables or hand-off notes were built for the derivative, since it is not released.
- Run r21 (``runs/r21.rst``), a fresh clone of commit 32cac32, rebuilt this layout's detailed route byte for byte; it was stopped in its ECO.
