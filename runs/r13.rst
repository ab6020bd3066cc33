r13: make signoff with the routed ECO, from a clean checkout
=============================================================

Run r13 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 29cf795 with an empty build folder. Commit 29cf795 makes the routed ECO a stage of ``make signoff``. Before the sign-off stage began, the clone was brought to commit 01ae6f0, which changes only ``signoff/pending`` (set from the ECO's trial, below) and run records, so every flow input is 29cf795's. It took 2 hours 19 minutes on eight threads: 1 minute of synthesis, 18 minutes to the global route, 36 minutes of detailed route, 3 minutes of final report, 44 minutes of routed ECO, 4 minutes of fill, finish and GDS, 29 minutes of sign-off and 5 minutes of own checks. Up to the detailed route it repeated run r12 exactly (37,092 markers after the first pass, one Metal2 spacing marker after the tenth).

The verdict was ``SIGNOFF OPEN``.

.. image:: r13/layout_routed.png
   :width: 300

Sign-off
--------

.. code-block:: text

   PASS  design size structure placement bench crossings coverage equiv parasitics corners macros grid
         exceptions clocks sdc constrained power gatesim ir rtl mutants lvs drc
   OPEN  routing      top_layer only, the 'tool:' row; no router violation, short or open
   OPEN  antenna      1 net (net15092 on Metal4, ratio 357.7 against 200)
   OPEN  slack        setup -1.705 ns slow (86 of 15,236 endpoints, TNS -33.7 ns); recovery -0.016 ns slow (8)
   OPEN  electrical   slow corner: 102 slew and 102 capacitance pins; typical 8 and 35; fast 8 and 13
   SIGNOFF OPEN cardamom (not signed off): 24 passed; open: routing, antenna, slack, electrical

Every failing item is on the pending list, set from trial ecoA, and the run's figures match that trial's in every item. Against run r12 before the ECO:

=================================== ==================== ====================
Item                                r12 (no ECO)         r13 (routed ECO)
=================================== ==================== ====================
Router violations, DRC markers      1 and 1              0 and 0
Setup, slow corner                  -3.98 ns, 146 ends   -1.70 ns, 86 ends
Setup TNS, slow corner              -131.8 ns            -33.7 ns
Setup, typical corner               +1.00 ns             +1.97 ns
Hold, fast corner                   -0.085 ns            +0.003 ns
Recovery, slow corner               met                  -0.016 ns
Slew / capacitance pins, slow       178 / 141            102 / 102
Clock pins over 150 ps, typical     7 (297 ps)           0 (126 ps)
Antenna nets                        133                  1
Cell area                           773,433 um2          777,305 um2
Power in the workload               65.0 mW              65.1 mW
=================================== ==================== ====================

The worst setup and hold paths of every mode and corner, ten per class, are in ``r13/worst_paths.txt``. Setup misses in four classes, each a chain of small placement repair buffers along the SRAM column that the ECO's repair did not rebuild:

- the SRAM BIST compares: ``hash_bank.expect_local[0]`` to ``pair_fail`` (-1.70 ns) and ``expander_list.expect_local`` to ``route_store.route_bist_fail`` (-1.68 ns), the latter through ``place13881``, a size-1 buffer that drives 870 um of wire (794 fF extracted, the worst capacitance pin);
- ``dispatch.header[11]`` to ``attach_table.route_phy_change`` (-1.37 ns);
- the register file's read path from the route store (``read_macro_d2`` to ``answer_word``, -1.04 ns);
- the discovery engine's maintenance address into the hash bank (``maint_addr`` to ``pend_index``, -0.86 ns).

The recovery miss is the core reset synchronizer's fan-out into eight ``pend_index`` registers of the hash bank (-0.016 ns), which the ECO's repair does not treat. The slew pins over the limit at the typical and fast corners are SRAM data inputs of hash ways 0 and 1 (SRAM Liberty limits of 0.476 and 0.38 ns).

The global route had no overflow in its final pass. Its congestion at the tenth of 30 passes (12 horizontal overflows, over the macros and at the east mouth of the upper route-store channel) is in ``r13/congestion_pass10.png``.

.. image:: r13/congestion_pass10.png
   :width: 600

Own checks
----------

============================ ============================================================ =======
Check                        Result                                                       Fault
============================ ============================================================ =======
``check-floorplan``          pass                                                         fails
``check-scan``               pass, chains of 1688, 1685, 1687 and 1684 registers          fails
``check-reset-x``            pass                                                         fails
``check-utilization``        50.57% of the free core area, against 54% +/- 0.5: miss      fails
``check-insertion``          3.378 ns at the slow corner, extracted                       fails
``check-current``            0.143 of the DC limit (Metal1)                               fails
``check-latency``            11.99 core cycles (102.06 ns) pad to pad                     fails
``check-signal-layers``      pass                                                         fails
``check-pad-map``            67 pads and 68 leads as in the pad map                       fails
============================ ============================================================ =======

Utilization misses its band (see the pending row ``floorplan_utilization``). The three ways tried to move it were the cause itself and not a fix: run r10's builder tree put the design at 55.2% (2,192 ``sg13g2_buf_16``), the planned trunk of run r11 brought it to 50.3% with ``sg13g2_buf_8`` and fewer hold buffers, and the ECO added 0.25 points of repair buffers. The outline stays fixed, and no logic is added for the figure.

After the run
-------------

Commit 09732af adds a case to the bench's smp run in which every SMP slot waits on an unanswered DISCOVER. It kills mutant 26 (``resend_ready`` inverted), which survived in this run: on ``signoff run --only design,bench,coverage,mutants`` the mutants went from 28 of 30 to 29 of 30 (control 19 of 20, coverage unchanged). Mutants 16 and 91 survive and are listed in the README. The flow, constraints and RTL are unchanged from 29cf795 in every later commit.

What was not run
----------------

The fitted layer RC in the whole flow has no routed sign-off (trial rcfit was stopped at its detailed route). ``signoff run signoff/cardamom.toml --release`` on this run's results said ``SIGNOFF FAIL``: 25 checks pass, and routing (the 'tool:' row), antenna, slack and electrical fail, since the release bars allow nothing open. Netlists, SPEF and the GDS of this run are built by ``make views`` but not committed; their checksums are in ``views/MANIFEST``.


The routed ECO
--------------

The ECO (``flow/eco.tcl``) had never completed. On run r09 its detailed route stopped with DRT-1010 on 48 nets at off-grid SRAM and pad pins, and with every net on such a pin routed again it counted 675,528 violations at 80% of its first pass. Trials on run r11's routed trial and on run r12's routed database found the cause and a working stage.

- The detailed router is already incremental in a fresh session. When nets carry wires, its first three passes keep them fixed and route only nets without wires. An incremental global route with no change took 3 s and altered no wire.
- OpenRCX re-encodes every net's wire in its own path order during extraction (36,785 of 36,785 wires on r11's trial, same geometry). The router reads some re-encoded stubs at off-grid macro and pad pins back as diagonal segments and stops with DRT-1010. The stage now keeps each wire aside as the net's global wire during extraction and restores it afterwards (all 36,785 restored bit for bit), and the rule that routed every macro and pad net again is gone. That rule had unrouted 2,142 nets in the SRAM pin channels and produced the runaway (209,162 violations at 30% of pass 0 on r11's trial, against 227,078 in r10).
- After ``read_spef`` the resizer had no parasitics source and sized the nets it changed on wire-load models (EST-0027), leaving size-1 buffers on long routed wires. Those nets now get Steiner estimates with the fitted layer RC of ``flow/layer_rc.tcl`` (below).
- With the route stage's layer reserves still set, the nets routed again took detours around the column (one net went from 0.18 to 0.83 pF on r11's trial, and setup fell to -8.49 ns). The reserves are taken off for the incremental global route, since every drawn wire already counts as usage.
- ``flow/clock_slew_repair.tcl`` splits each link clock delay cell that drives more than three registers into cells of the same kind for nearby groups, and moves a register that hangs far from its leaf buffer onto a nearer leaf of the same tree or behind a buffer of its own. On r12's database it added five delay cells for 14 pins on two nets.

Trials on run r12's routed database, each on seven threads, with the flow's timing on extracted parasitics (both corners in one session, the east outputs left to sign-off):

=========================================== ========= ========= =========== ============= ========== ==========
Trial                                       Nets      Setup WNS Hold WNS    Main route    Antenna    Time
                                            rerouted  (ns)      (ns)        violations    nets left
=========================================== ========= ========= =========== ============= ========== ==========
before the ECO                                        -3.03     -0.09                     151
ecoA: committed stage                       470       -0.96     0.00        10,331 to 0   1          39 min
ecoB: as ecoA, wires left for the global    481       -1.27     0.00        8,909 to 0    0          45 min
router to remove
=========================================== ========= ========= =========== ============= ========== ==========

Both ended every detailed route with no violation. ecoB was tried because the global router can only take a wire's usage off when it removes the wire itself; it did no better, so the stage removes the wires of the changed nets as before. ``signoff run`` judged ecoA after its fill and finish stages (``-D variant=ecoA``): setup -1.70 ns at the slow corner, recovery -0.016 ns, hold met, DRC and LVS clean, one antenna net, 102 slew and 102 capacitance pins at the slow corner, and no clock pin over 150 ps. The pending rows that run r13 started from were set from that result. Run r13's ECO repeated ecoA exactly (the same 195 changed cells, 470 nets routed again, the same violation counts in every pass), apart from one more thread in its detailed routes.

Flow trials that were not taken
-------------------------------

- Fitted layer RC in the whole flow (trial rcfit, from run r12's floorplan). ``flow/layer_rc.tcl`` holds per-layer R and C fitted by least squares to the slow-corner extraction of run r11's routed trial over 34,382 signal nets. The kit's Metal5 capacitance is 2.4 times too low, Metal4 17% and Metal3 12%, and its wire resistance 1.4 to 5.8 times too high; with the fitted values the mean of extracted minus estimated slack on the same global route went from -0.23 ns to +0.11 ns (worst single endpoint -2.59 to -1.55 ns), and nets over 500 um from 38 to 45% under to within 4%. In the whole flow the global route kept no overflow, with 2.2% more cell area and flow WNS -2.03 ns (TNS -23.6 ns) on the fitted estimate. Its detailed route was stopped to free the cores for the ECO trials, so there is no sign-off figure for it, and the flow keeps the kit's values; only the ECO uses the fitted ones.
- A flow transition limit of 0.75 ns (trial rcslew, with the fitted RC) buffered long nets from the clock tree on, raised the wire length from 5.50 to 6.18 m and ended the global route with 172 overflow. It was dropped.
