r16: make signoff with drive buffers in the routed ECO
=====================================================

Run r16 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit b3a3bf7 with an empty build folder, pinned to eight cores. It started at 20:33 and ended at 23:22 (2 hours 48 minutes): 9 minutes to the clock tree, 16 minutes of global route, 38 minutes of detailed route, 3 minutes of final report, 61 minutes of routed ECO, 3 minutes of fill, finish and GDS, 34 minutes of sign-off and 5 minutes of own checks.

At 21:39, during the flow's final report and before the ECO had started, the clone was fast-forwarded to commit b9b0a50, which changes only ``signoff/pending`` (the slack row dropped on the evidence of trial ecoV4 below). No build stage reads that file, and sign-off read it after the fast-forward, so the run's results are those of a clean checkout of b9b0a50. After sign-off the clone was fast-forwarded once more, to 7f50893, whose one change is a sentence of the board timing document's generator, before the views and board timing were built.

Commit b3a3bf7 against run r15's 23ee88d changes only the routed ECO (``flow/eco.tcl``, and ``mk/eco.mk``, which passes its two new settings). Everything before the ECO is bit-for-bit run r14's and r15's: the databases after global placement, detailed placement, the clock tree and the detailed route have the same SHA-1 in all three runs.

The verdict was ``SIGNOFF OPEN``, with only the 'tool:' row open.

.. image:: r16/layout_routed.png
   :width: 300

Sign-off
--------

.. code-block:: text

   PASS  design size structure bench placement antenna crossings equiv grid parasitics corners coverage
         macros clocks sdc constrained exceptions power ir gatesim rtl mutants lvs drc goals electrical slack
   OPEN  routing      top_layer only, the 'tool:' row; no router violation, short or open
   SIGNOFF OPEN cardamom (not signed off): 27 passed; open: routing

``signoff run signoff/cardamom.toml --release`` on the same results (own ``--out``): ``SIGNOFF FAIL``, 28 checks pass (the record check too), and routing fails on its ``top_layer`` item alone, since nothing may be open at a release.

=================================== ==================== ==================== ====================
Item                                r14                  r15                  r16
=================================== ==================== ==================== ====================
Setup, slow corner                  -1.03 ns, 14 ends    -0.38 ns, 9 ends     +0.074 ns
Setup TNS, slow corner              -9.50 ns             -1.35 ns             0
Setup, typical corner               +2.71 ns             +3.13 ns             +3.22 ns
Hold, fast corner                   +0.006 ns            +0.018 ns            +0.017 ns (shift), +0.025 ns (func)
Recovery, slow corner               met                  met                  +1.92 ns
Slew / capacitance pins, slow       10 / 18              0 / 0                0 / 0
Slew / capacitance pins, typical    5 / 3                0 / 0                0 / 0
Clock pins over 150 ps, typical     0 (128 ps)           0 (129 ps)           0 (129 ps)
Antenna nets                        0                    0                    0
Router violations, DRC markers      0 and 0              0 and 0              0 and 0
Cell area                           792,666 um2          792,610 um2          791,980 um2
Placed cells                        38,065               38,047               38,005
Power in the workload               65.1 mW              65.1 mW              65.1 mW
=================================== ==================== ==================== ====================

What changed in the ECO
-----------------------

A diagnostic session on run r15's routed result, with its own extraction, walked the failing paths stage by stage. Every stage over 0.5 ns was a driver that the library offers in no larger size (``a22oi_1``, ``nand4_1``, ``o21ai_1``, ``xnor2_1``, or a register already at size 2) driving a wire of 200 to 480 um: the worst path's three gates took 1.42, 2.43 and 1.67 ns, and the attach-table path's ``nand4_1`` 2.08 ns on 133 fF across a pin span of 211 um. Sizing cannot speed these stages, their slew stays inside the limit, so no electrical repair touches them, and repair_timing left them in place.

Each repair round now ends its sizing on the extraction with drive buffers: on every path with less than 0.1 ns of setup slack (``ECO_DRIVE_MARGIN``), each driver with no larger size whose own stage takes over 0.5 ns (``ECO_DRIVE_DELAY``) gets a ``buf_8`` beside it (``buf_4`` for a stage under 1 ns), which then drives the long wire. The changed nets take Steiner estimates with the fitted layer RC in every round, as the buffering steps of the full rounds already did. In the diagnostic session on r15's result, ten such buffers took the ECO's own view from -0.38 ns to +0.08 ns.

The antenna rounds now stop on the checker's count (``check_antennas`` and ``ant::antenna_violation_count``): ``repair_antennas`` had returned true with nothing to repair, so run r15 ran eight empty detailed routes. Run r16's ECO ran six detailed routes in all, against fifteen, and took 61 minutes against 80.

The ECO's own timing, with sign-off's corner capacitance:

======================================= ============ ============= =============
Point                                   r14          r15           r16
======================================= ============ ============= =============
Before the ECO                          -0.93 ns     -0.93 ns      -0.93 ns
After the first round's routes          -1.04 ns     -0.55 ns      +0.03 ns
Before the sizing round                 (none)       -0.43 ns      +0.07 ns
End, equal to sign-off                  -1.03 ns     -0.38 ns      +0.07 ns
TNS at the end                          -9.50 ns     -1.35 ns      0
======================================= ============ ============= =============

The first round put 14 drive buffers on the 15 paths within the margin, and two buffers beside drivers over their limits with no larger size. The rounds changed 103, 1 and 5 cells and routed 304, 2 and 11 nets again. The antenna rounds found 165, 21, 4 and then no nets, and none after the sizing round.

Where the margins are
---------------------

The worst setup and hold paths of every mode and corner, ten per class, are in ``r16/worst_paths.txt`` (written by ``flow/worst_paths.py``). The least setup slack is +0.074 ns, the attach table's address compare (``compare_addr[15]`` to ``match_s2[18]``); then hash-way SRAM outputs into ``captured`` (+0.11 ns), the route-store read into ``answer_word`` (+0.21 ns) and the pending-index compare (+0.22 ns). The least hold slack is +0.017 ns at the fast corner in shift mode, into the message FIFO's open synchronizer, and +0.025 ns in functional mode, into a scan input of the SMP buffer.

The global route is r14's (no overflow in its final pass), so its congestion map at the tenth pass, ``r16/congestion_pass10.png``, is r14's too (the file is byte for byte r15's).

Own checks
----------

============================ ============================================================ =======
Check                        Result                                                       Fault
============================ ============================================================ =======
``check-floorplan``          pass                                                         fails
``check-scan``               pass, chains of 1687, 1686, 1687 and 1684 registers          fails
``check-reset-x``            pass                                                         fails
``check-utilization``        51.53% of the free core area, against 54% +/- 0.5: miss      fails
``check-insertion``          3.357 ns at the slow corner, extracted                       fails
``check-current``            0.213 of the DC limit                                        fails
``check-latency``            12.04 core cycles (102.45 ns) pad to pad                     fails
``check-signal-layers``      pass                                                         fails
``check-pad-map``            67 pads and 68 leads as in the pad map                       fails
============================ ============================================================ =======

Each fault target failed on its planted input, as it must. ``make signoff`` exits with an error because ``check-utilization`` misses its band, which the project's pending row ``floorplan_utilization`` lists (the row cites runs r14 and r15 at 51.57%; r16 is 0.04 points lower).

Trials behind the commits
-------------------------

- diag2 (four threads) on run r15's routed result and its final extraction: the drive buffers alone, with the changed nets on estimates, took the worst setup slack from -0.38 ns to +0.08 ns.
- ecoV4 is the script of b3a3bf7 on run r14's routed database, which is r15's and r16's too, at eight threads. It ended at setup +0.0736 ns and hold +0.0251 ns (the east-bus outputs left out, as in the ECO), TNS 0, with no slew or capacitance pin over at the slow and fast corners outside the listed pad pins, and no net over the fanout limit once antenna diodes are left out. The own typical-corner timing session on its result found setup +3.22 ns and no pin over a limit outside the pad and SRAM pins that sign-off lists. Those findings set the pending list of b9b0a50. Run r16's ECO log repeats ecoV4's figures line for line, and sign-off found setup +0.073615 ns, the trial's figure.

What was not run
----------------

- Netlists, SPEF and the GDS of this run are built by ``make views`` but not committed; their checksums are in ``views/MANIFEST``. No trial had a sign-off of its own.
- The ECO's drive-buffer margin and delay were set once from the diagnostic session's stage delays and not varied.
