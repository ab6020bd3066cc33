r15: make signoff with the ECO that sizes on the extraction
===========================================================

Run r15 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 6604afd with an empty build folder, pinned to eight cores. It started at 15:35 and ended at 18:35 (3 hours): 10 minutes to the clock tree, 16 minutes of global route, 34 minutes of detailed route (10 markers left after its tenth pass), 2 minutes of final report, 80 minutes of routed ECO, 4 minutes of fill, finish and GDS, 27 minutes of sign-off and 6 minutes of own checks.

At 17:20, while the ECO was in its antenna rounds, the clone was fast-forwarded to commit 23ee88d, which changes only ``signoff/pending`` (the electrical row dropped, the slack and utilization rows restated from trial ecoV3b below). No build stage reads that file, and sign-off read it after the fast-forward, so the run's results are those of a clean checkout of 23ee88d. No other file of the checkout was changed.

Commit 6604afd against run r14's d63297b changes only the routed ECO (``flow/eco.tcl``) and a comment in ``mk/eco.mk``. Everything before the ECO is bit-for-bit run r14's: the databases after global placement, detailed placement, the clock tree and the detailed route have the same SHA-1 in both runs.

The verdict was ``SIGNOFF OPEN``.

.. image:: r15/layout_routed.png
   :width: 300

Sign-off
--------

.. code-block:: text

   PASS  design size structure bench placement antenna crossings equiv grid parasitics corners coverage
         macros clocks sdc constrained exceptions power ir gatesim rtl mutants lvs drc goals electrical
   OPEN  routing      top_layer only, the 'tool:' row; no router violation, short or open
   OPEN  slack        setup -0.384 ns slow (9 of 15,232 endpoints, TNS -1.345 ns); hold +0.018 ns; recovery met
   SIGNOFF OPEN cardamom (not signed off): 26 passed; open: routing, slack

``signoff run signoff/cardamom.toml --release`` on the same results (own ``--out``): ``SIGNOFF FAIL``, 27 checks pass (the record check too), and routing and slack fail, since nothing may be open.

=================================== ==================== ==================== ====================
Item                                r13                  r14                  r15
=================================== ==================== ==================== ====================
Setup, slow corner                  -1.70 ns, 86 ends    -1.03 ns, 14 ends    -0.38 ns, 9 ends
Setup TNS, slow corner              -33.7 ns             -9.50 ns             -1.35 ns
Setup, typical corner               +1.97 ns             +2.71 ns             +3.13 ns
Hold, fast corner                   +0.003 ns            +0.006 ns            +0.018 ns
Recovery, slow corner               -0.016 ns            met                  met
Slew / capacitance pins, slow       102 / 102            10 / 18              0 / 0
Slew / capacitance pins, typical    not recorded         5 / 3                0 / 0
Clock pins over 150 ps, typical     0 (126 ps)           0 (128 ps)           0 (129 ps)
Antenna nets                        1                    0                    0
Router violations, DRC markers      0 and 0             0 and 0              0 and 0
Cell area                           777,305 um2          792,666 um2          792,610 um2
Power in the workload               65.1 mW              65.1 mW              65.1 mW
=================================== ==================== ==================== ====================

What changed in the ECO
-----------------------

Diagnostic sessions on run r14's routed database, with its own extraction, found three causes of r14's misses:

- 26 nets exceed the fanout limit of 8 only through their antenna diodes. Sign-off counts a diode as capacitance and not as fanout, but the resizer counts it as a load, and r14's repair_design split these nets with size-1 buffers. A route-store read path to ``answer_word[29]`` went from -0.79 to -1.96 ns in the ECO's own view before its setup repair had started.
- repair_design judged the routed nets on its own estimate and left every extracted slew and capacitance violation in place (``place17713``, a ``buf_1`` on 0.364 pF, among them). r14's final electrical list was its list before the ECO.
- ``_27458_``, an ``xnor2_1`` (the library's only size), drove 0.21 pF across a hash pair with a 2.69 ns slew. It was r14's worst path.

An equivalent cell swap keeps the net's extracted parasitics (a ``buf_2`` to ``buf_8`` swap on a 0.59 pF net took its path from -0.79 to -0.02 ns in one test), so each round now sizes first on the extraction: the driver of every pin over a limit goes up one size per pass, and repair_timing runs with ``-skip_buffering -skip_gate_cloning``. A ``buf_4`` is then inserted beside each driver that has no larger size, and only after that do repair_design (with the diode-only fanout nets held do-not-touch) and the buffering repair_timing run on Steiner estimates. A sizing round on the extraction of the last routes and a second set of antenna rounds were added at the end. insert_buffer needs explicit instance and net names (without them it crashed in the database's name uniquifier), and it fails on a do-not-touch net, so the nets are held only around repair_design.

The ECO's own timing, with sign-off's corner capacitance:

======================================= ============ =============
Point                                   r14          r15
======================================= ============ =============
Before the ECO                          -0.93 ns     -0.93 ns
After the first round's routes          -1.04 ns     -0.55 ns
Before the sizing round                 (none)       -0.43 ns
End, equal to sign-off                  -1.03 ns     -0.38 ns
TNS at the end                          -9.50 ns     -1.35 ns
======================================= ============ =============

The rounds changed 123, 30 and 11 cells and routed 335, 127 and 63 nets again. The antenna rounds found 168, 25, 5 and then no nets, and 4 and then none after the sizing round.

Where the setup miss is
-----------------------

The worst setup and hold paths of every mode and corner, ten per class, are in ``r15/worst_paths.txt`` (written by ``flow/worst_paths.py``). Nine endpoints miss. The worst is the hash BIST compare, ``expect_local[0]`` to ``pair_fail[0]`` (-0.384 ns): three single-size gates in a row (``a22oi_1``, ``nand4_1``, ``o21ai_1``) each drive 120 to 140 fF, and the ``nand4_1`` alone takes 2.43 ns with a 2.26 ns slew, which is inside the slew limit, so no electrical repair touches it. The other eight are the pending-index compare into ``pend_index`` (-0.23 ns and better) and one attach-table path (-0.15 ns). The sizing steps cannot speed single-size gates, and the buffering repair on estimates left -0.29 ns in its own view after the second round.

The global route is r14's (no overflow in its final pass), so its congestion map at the tenth pass, ``r15/congestion_pass10.png``, is r14's too.

Own checks
----------

============================ ============================================================ =======
Check                        Result                                                       Fault
============================ ============================================================ =======
``check-floorplan``          pass                                                         fails
``check-scan``               pass, chains of 1687, 1686, 1687 and 1684 registers          fails
``check-reset-x``            pass                                                         fails
``check-utilization``        51.57% of the free core area, against 54% +/- 0.5: miss      fails
``check-insertion``          3.351 ns at the slow corner, extracted                       fails
``check-current``            0.212 of the DC limit                                        fails
``check-latency``            12.04 core cycles (102.44 ns) pad to pad                     fails
``check-signal-layers``      pass                                                         fails
``check-pad-map``            67 pads and 68 leads as in the pad map                       fails
============================ ============================================================ =======

Each fault target failed on its planted input, as it must. ``make signoff`` exits with an error because ``check-utilization`` misses its band, which the project's pending row ``floorplan_utilization`` lists.

Trials behind the commits
-------------------------

- ecoV3 (eight threads, on run r14's routed database) had the diode-only fanout nets held during every repair. Its buffer after the one register at its largest size failed with RSZ-3003 on the held net, and that register's output stayed at 0.67 pF against 0.60 pF. It was stopped after its second round (-0.63 ns after the first round's routes).
- ecoV3b is the script of 6604afd on the same database and thread count. It ended at -0.38 ns (TNS -1.35 ns), with no slew or capacitance pin over at the slow and fast corners in its own report. An own typical-corner timing session on its result (typical libraries, the functional SDC, the nominal extraction) found no pin over a limit either; on run r14's result the same session listed exactly the five typical-corner slew pins that sign-off had found. Those two findings set the pending list of 23ee88d. Run r15's ECO log repeats ecoV3b's figures line for line.

What was not run, and what it cost
----------------------------------

- ``repair_antennas`` returned true with no violation found, so each set of antenna rounds ran on to its sixth round: 8 of the ECO's 15 detailed routes had nothing to repair (a few minutes each). The loop should stop on ``check_antennas`` instead; it was not changed after the run had started.
- Netlists, SPEF and the GDS of this run are built by ``make views`` but not committed; their checksums are in ``views/MANIFEST``. No trial had a sign-off of its own.
