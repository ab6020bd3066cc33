r14: make signoff from a clean checkout of the release commit
==============================================================

Run r14 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit d63297b with an empty build folder, pinned to eight cores. No file of the checkout was changed before or during the run. It started at 08:25 and ended at 10:57 (2 hours 32 minutes): 19 minutes to the global route, 28 minutes of detailed route (10 markers left after its tenth pass), 2 minutes of final report, 72 minutes of routed ECO, 3 minutes of fill, finish and GDS, 25 minutes of sign-off and 5 minutes of own checks.

Commit d63297b against run r13's 29cf795: every stage estimates wires with the fitted layer RC, and the routed ECO reads sign-off's corner capacitance, repairs in two rounds without buffer removal, adds old guides beside the rerouted nets' new ones and runs up to six antenna rounds (below). RTL, bench and constraints are unchanged.

The verdict was ``SIGNOFF OPEN``.

.. image:: r14/layout_routed.png
   :width: 300

Sign-off
--------

.. code-block:: text

   PASS  design size structure bench placement antenna crossings equiv grid parasitics corners coverage
         macros clocks sdc constrained exceptions power ir gatesim rtl mutants lvs drc goals
   OPEN  routing      top_layer only, the 'tool:' row; no router violation, short or open
   OPEN  slack        setup -1.031 ns slow (14 of 15,232 endpoints, TNS -9.503 ns); hold +0.006 ns; recovery met
   OPEN  electrical   slew / capacitance pins: slow 10 / 18, typical 5 / 3, fast 3 / 1 (each in both modes)
   SIGNOFF OPEN cardamom (not signed off): 25 passed; open: routing, slack, electrical

``signoff run signoff/cardamom.toml --release`` on the same results (own ``--out``): ``SIGNOFF FAIL``, 26 checks pass (the record check too), and routing, slack and electrical fail, since nothing may be open.

=================================== ==================== ==================== ====================
Item                                r12 (no ECO)         r13                  r14
=================================== ==================== ==================== ====================
Setup, slow corner                  -3.98 ns, 146 ends   -1.70 ns, 86 ends    -1.03 ns, 14 ends
Setup TNS, slow corner              -131.8 ns            -33.7 ns             -9.50 ns
Setup, typical corner               +1.00 ns             +1.97 ns             +2.71 ns
Hold, fast corner                   -0.085 ns            +0.003 ns            +0.006 ns
Recovery, slow corner               met                  -0.016 ns            met
Slew / capacitance pins, slow       178 / 141            102 / 102            10 / 18
Clock pins over 150 ps, typical     7 (297 ps)           0 (126 ps)           0 (128 ps)
Antenna nets                        133                  1                    0
Router violations, DRC markers      1 and 1              0 and 0              0 and 0
Cell area                           773,433 um2          777,305 um2          792,666 um2
Power in the workload               65.0 mW              65.1 mW              65.1 mW
=================================== ==================== ==================== ====================

Where the setup miss is
-----------------------

The worst setup and hold paths of every mode and corner, ten per class, are in ``r14/worst_paths.txt`` (written by ``flow/worst_paths.py`` from sign-off's timing tables). Nine of the 14 failing endpoints are the hash bank's ``pend_index`` registers, all from ``captured[1][29]``: the register drives a 16x buffer, and that buffer a size-1 XNOR (``_27458_``) whose output net carries 239 fF and reaches the next stage with a 3.06 ns slew (2.55 ns of the path's delay). That net is also the worst slew pin of the electrical item. The ECO's own report after its last repair round already showed it (3.06 ns), so its long wire comes from the ECO's own routes, which followed the repair. The next class is the hash BIST compare (``expect_local[0]`` to ``pair_fail[0]``, -0.59 ns).

The ECO's own timing, on extracted parasitics with sign-off's corner capacitance, both corners in one session and the east outputs left to sign-off: -0.93 ns (TNS -8.16 ns) before it, -1.04 ns (TNS -11.93 ns) after its first round (122 cells changed, 249 nets routed again, 44 of them with guides over twice their pin span), -1.03 ns (TNS -9.50 ns) at its end, equal to sign-off's figure. Its repair estimates the changed nets as Steiner trees and meets them (-0.72 ns left of -1.69 ns in trial T4), and the routes then lose it again. The antenna rounds found 175, 14, 1 and then no nets (333, 25 and 1 diodes) and each routed the changed nets again.

The global route had no overflow in its final pass. Its congestion at the tenth of 30 passes (10 horizontal overflows, half over the macros and half in channel 6/7) is in ``r14/congestion_pass10.png``.

.. image:: r14/congestion_pass10.png
   :width: 600

Own checks
----------

============================ ============================================================ =======
Check                        Result                                                       Fault
============================ ============================================================ =======
``check-floorplan``          pass                                                         fails
``check-scan``               pass, chains of 1687, 1686, 1687 and 1684 registers          fails
``check-reset-x``            pass                                                         fails
``check-utilization``        51.57% of the free core area, against 54% +/- 0.5: miss      fails
``check-insertion``          3.363 ns at the slow corner, extracted                       fails
``check-current``            0.214 of the DC limit                                        fails
``check-latency``            12.03 core cycles (102.41 ns) pad to pad                     fails
``check-signal-layers``      pass                                                         fails
``check-pad-map``            67 pads and 68 leads as in the pad map                       fails
============================ ============================================================ =======

Each fault target failed on its planted input, as it must. Utilization misses its band (the project's pending row ``floorplan_utilization``): it rose from 50.57% to 51.57% with the fitted RC's larger repair buffers; the outline stays fixed and no logic is added for the figure.

Trials behind the commit
------------------------

All on seven or four threads, in their own flow variants, from run r12's databases (the same as run r13's up to the detailed route) or from trial rcfit's.

- Sign-off's SPEF for each corner is the nominal extraction with its capacitance unit set to 1.12 (slow) and 0.88 (fast) pF. The ECO had read the nominal one at both corners, which is why trial ecoA's own figure was -0.96 ns where sign-off said -1.70 ns. With the scaled copies, the ECO's before-figure on r12's database is -3.98 ns (TNS -131.79 ns), sign-off's exactly.
- T1 and T3 (scaled capacitance, with and without recovery checks named): repair_timing stopped with GRT-0703 after its first buffer removal. T4, the same without buffer removal, went through, but after its first round the extracted setup was -3.81 ns (TNS -232.8 ns): nets whose pins had not changed came back several times longer (one from 223 to 1,082 fF). T2 (the resizer on global-route parasitics) stopped with RSZ-0074, since routed nets have no global route. T4 was stopped in its antenna rounds.
- The routed database still holds the route stage's guides of every net. T5 added each rerouted net's old guides beside its new ones: -2.59 ns (TNS -126.4 ns) after its first round, against T4's -3.81 ns. It was stopped once the flow moved to the fitted RC.
- Trial rcfit's detailed route was finished (36 minutes, 18 markers left after ten passes). On it, the committed ECO of run r13 (ecoR1) started from -1.32 ns at nominal capacitance (r12: -3.03 ns). T6 (old guides of the same net) reached -1.17 ns (TNS -12.4 ns) after its first round and T7 (old guides of every net that a pin was on, the committed form) -1.10 ns (TNS -9.7 ns); ecoR1 and T6 were stopped to free cores for this run, and T7's sign-off was stopped once this run's own had passed it. T7's antenna rounds went 161, 25, 3, 2, 1, so the pending antenna row was dropped on the expectation that six rounds clear it; this run's went 175, 14, 1, 0.
- A global placement of rcfit's input at eight threads gave a database identical to rcfit's, but this run's detailed placement (with its timing repair) differs from rcfit's, so rcfit predicted this run only roughly: -0.93 ns before the ECO here against -2.02 ns on rcfit's database.

What was not run
----------------

Netlists, SPEF and the GDS of this run are built by ``make views`` but not committed; their checksums are in ``views/MANIFEST``. No trial reached a sign-off of its own this session.
