r17: first run of the compact derivative, stopped in its routed ECO
===================================================================

Run r17 is ``make signoff OUTLINE=compact THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit b823d38 with an empty build folder, pinned to eight cores. It is the first run of ``cardamom_compact``: die 2060.24 x 2890 um, core 1350.24 um wide, the west strip 78% of the strip width (Cardamom-ERT specification, section Floorplan, subsection Compact derivative). It started at 06:10 and was stopped at 09:47, 3 hours 37 minutes in, during the routed ECO's second antenna round: the router's markers had stopped falling, and the ECO and sign-off could not have ended before the session had to land. Until then it took 1 minute for synthesis, 6 for placement, 2 for the tree, 8 for the global route, 65 for the detailed route (38 in run r16), 3 for the final report and 2 hours 8 minutes of routed ECO (61 in run r16, all of it).

There is no sign-off verdict, no finished GDS and no own check of the final database. What the run shows is below.

.. image:: r17/layout_routed.png
   :width: 300

The picture is the detailed route before the ECO (``compact`` variant).

Figures
-------

============================================= ==================== ==================================
Item                                          r16 (release 1.1)    r17
============================================= ==================== ==================================
Cell area after the tree                      776,986 um2 (50.55%) 771,995 um2 (52.62%)
Cell area after the global route              788,809 um2 (51.32%) 787,275 um2 (53.67%)
West / east strip density after the tree      57.7% / 47.8%        60.1% / 46.5%
Setup after the tree's repair                 -1.016 ns, TNS -13.4 +0.005 ns, TNS 0
Setup after the global route's repair         -0.668 ns, 10 ends   -0.894 ns, 1 end
Global-route overflow                         0                    0
Global-route wire length                      5.71 m               5.50 m
Nets on guides over 3 x span + 200 um         24                   68
Detailed route, markers at its end            0                    99
ECO's own view before it (extracted)          -0.93 ns             -7.66 ns (recovery), hold -0.12 ns
ECO's own view in its second round          + 0.07 ns              +0.02 ns, hold 0.00 ns
ECO's routes, markers at their end            0                    80, 137, 285, 382 (stopped)
============================================= ==================== ==================================

Utilization is ``check-utilization`` on the run's databases (53.67% after the global route; run r16's ECO added 0.4% of cell area). The slacks before the ECO are the flow's own, at the slow corner with estimated or extracted parasitics; none is sign-off's. In its second round the ECO's view is taken after sizing on the extraction of the first round's routes, before its own routes; run r16's figure is from the same point. The -7.66 ns before the ECO is the recovery check of a core reset net that the global route sent on an 8.3 mm detour (below); the ECO's sizing and buffering brought every setup, recovery and hold figure of its own view to zero or better, as in run r16.

The congestion map at the global route's tenth pass is ``r17/congestion_pass10.png``: 23 horizontal and 11 vertical overflows, all at the upper hash channel's west mouth, cleared by the final pass.

Router markers
--------------

The detailed route of the ``compact`` variant took 65 minutes against run r16's 38 and stopped after its last pass with 99 markers (Metal2 shorts and spacing, 44 spacing and 55 shorts), where run r16 had none. The ECO's routes did not clear them: 80 after its first round and 137 after its second, the same 137 for the last five passes of that route.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 307.      (detailed route, ninth pass)
   [INFO DRT-0199]   Number of violations = 99.       (last pass)
   Viol/Layer      Metal2 Metal3 Metal5
   Metal Spacing      111      0      0
   Short              186      9      1

Every marker lies in the west strip between x = 500 and 600 um and y = 1300 and 1800 um, or at the upper hash channel's west mouth (x = 750 to 800 um, y = 1550 um). The first group surrounds the west trunk's buffers (``clock_trunk_west_mid`` at (573, 1444), ``clock_trunk_west_2`` at (573, 1716) and the branch group ``west_branches`` at (544, 1712)) and the VDD TopMetal1 stripe at x = 556.7 um, whose via stacks cross Metal2 to Metal5. The nets in the markers are ordinary size-1 gate nets of the attach table and the discovery engine (``net16170``, a buffer to six ``a22oi_1`` and ``nor2_1`` inputs, is in 34 of the 137). The cause is the density around the fixed trunk buffers: after the tree the west strip holds 60.1% against run r16's 57.7%, because the placer moved logic out of the narrower east strip, and the same trunk and stripe positions that routed clean at the release's density leave no free track to some pins here.

The ECO's marker counts per pass, from its log:

.. code-block:: text

   round 0 route:    7606 1880 1686 1045 658 467 412 296 287 129 80
   round 1 route:    1244 302 290 183 146 145 137 137 137 137 137
   antenna round 0:  128 nets over the ratio; route 10856 2941 2508 1097 703 581 518 456 380 365 285
   antenna round 1:  15 nets over the ratio; route 1733 751 696 435 403 400 400 400 400 382 (stopped)

A cleanup stage was tried on a copy of the run's detailed route (seven threads, in the working tree, not committed): the cells within 1 um of each marker were padded by one site in a detailed placement with every other cell locked, and their nets and the markers' nets were routed again after an incremental global route. One round took the markers from 99 to 33 in 13 minutes. The second round, padded by two sites, started its detailed route at 11,898 markers and stood at 6,523 after three passes, and was stopped. The incremental global route of a second round in the same session evidently sends far more nets to the router than its own changes, and the stage was not committed.

Trials before the run
---------------------

Three placement trials on the derivative's outline were taken to the global route before the run, each in a flow variant of its own in the working tree, pinned to its own cores. They decided the strip split and the outline.

======================================== ===================== ===================== =====================
Item                                     c78 (78% west)        c75 (75% west)        c78m (78%, mouth band)
======================================== ===================== ===================== =====================
Threads                                  4                     3                     4
West / east strip width                  425.78 / 119.50 um    409.46 / 135.82 um    425.78 / 119.50 um
Setup after the tree's repair            +0.005 ns, TNS 0      -2.299 ns             -0.509 ns, 6 ends
Cell area after the tree                 771,995 um2 (52.62%)  781,322 um2 (53.26%)  (not measured)
Global-route overflow                    0                     465 (failed)          141 (failed)
Wire length                              5.50 m                6.29 m                5.98 m
Setup after the global route's repair    -0.894 ns, 1 end      (no route)            (no route)
Cell area after the global route         787,275 um2 (53.67%)  (no route)            (no route)
======================================== ===================== ===================== =====================

- c78 is the committed setting. Run r17 repeats it at eight threads: its databases from the resized placement to the clock tree have the trial's SHA-1, and its global-route log equals the trial's line for line.
- c75 keeps the release's split of three quarters west. The east strip kept more of its logic (152,731 um2 after the tree against 121,046 in c78), the pending-index path of the hash bank missed by 2.3 ns after the tree, and the global route ended with 465 overflows.
- In c78 the placer moved about 29,000 um2 of the east strip's logic into the west strip and the channels, and the 75 um of the west strip beside the column's halo, at the height of the hash group, filled to 47 to 54% after detailed placement against 33 to 45% in run r16. The global route had no overflow, but 68 nets took guides more than three times their pins' span plus 200 um (24 in run r16). The worst is a reset buffer's net in the west strip, 0.42 mm across and 8.3 mm of guides, which its size-1 driver takes 4.3 ns to drive (a recovery path at -9.25 ns in the global-route report).
- c78m held a band of 75 um beside the halo over the hash group to 45% in global placement, to keep room for the mouths' wires. The band emptied to 16 to 28%, the logic it pushed out lengthened the wires by 9%, and the global route overflowed 141 times, most of it at both mouths of the upper route-store channel and over the macros (``r17/trial_c78m_congestion_final.png``). The band was taken out again, and the detoured nets are left to the routed ECO, which repairs their slew and capacitance on the extraction and routes them again.
- Cell area: c78's 787,275 um2 after the global route is 53.67% of the free area. Run r16's routed ECO added 0.4%, which would bring the derivative to about 53.9%. The outline was therefore kept as derived from run r16 (case F1 of the design review).
- Release 1.1's build: a clone of commit c5d7960, which adds the outline setting, built the release's flow at eight threads through the detailed route. Its databases after global placement, resizing, detailed placement, the clock tree and the detailed route have run r16's SHA-1 (4a3c58ce, 7718f0ef, 590950c4, d69a4213, 41b72b8e), and its global-route database equals run r14's byte for byte (f3cb13f2; runs r15 and r16 wrote 9155a608 with the same log and the same detailed route).

What was not run, and what comes next
-------------------------------------

- Sign-off, the finished GDS, the own checks of the final database, ``--release``, the hand-off views and the board timing tables of the derivative: none was reached. Release 1.1 (run r16) stays the release.
- The derivative's misses are listed in ``signoff/pending`` under ``compact_routing``, the project's own key, with the figures above.
- Two trials of a fix ran after the run was stopped, from the same netlist and clock trunk:

  - c80 (eight threads) widened the west strip to 80.5% of the strip width (439.2 um, east 106.1 um). The placer filled it to 59.7% after the tree all the same and moved still more out of the east strip (107,168 um2 left there, at 46.4%); setup after the tree was +0.019 ns, but the global route ended with one overflow on Metal3 and failed. The west strip's density follows the placement density target (``PLACE_DENSITY`` 0.60) and the pull of the logic toward the west pads and mouths, not the strip's width.
  - ko (seven threads, a working copy, not committed) kept the 78% split and put a hard placement keep-out of 6 um around each of the 36 trunk buffers for the legalization after the tree, taken out again after it. Setup after the tree was +0.005 ns, the global route ended with no overflow, its repair at -0.466 ns (against -0.894 ns in run r17), and hold was met. Its detailed route was stopped when the session closed, after three passes: 43,100, 22,510 and 21,846 markers against run r17's 41,968, 22,050 and 21,285, which does not yet tell whether it ends clean.

- The next attempt should keep logic away from the fixed trunk buffers, as in trial ko, or lower the placement density target of the derivative, and judge the result by the detailed route's markers before any ECO.
