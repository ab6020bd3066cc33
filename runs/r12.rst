r12: make signoff from a clean checkout of the flow of run r11
=================================================================

Run r12 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 744c1fa with an empty build folder, the first run from a clean checkout since run r10. The flow is the one that run r11's trials settled on: split read selects, the wide upper route-store channel, the hash channels held to 45% in global placement, timing-driven placement, the planned clock trunk, the shift-mode hold pass and no ``-allow_congestion``. It took 1 hour 26 minutes on eight threads: 8 minutes to the clock tree, 10 minutes of global route, 36 minutes of detailed route, 2 minutes for the final report, 24 minutes of sign-off and 4 minutes of own checks.

The verdict was ``SIGNOFF FAIL``: one Metal2 spacing marker was left by the router and found again by the DRC deck, and no pending row covered either, since the trial of run r11 had routed clean.

.. image:: r12/layout_routed.png
   :width: 300

Global and detailed route
-------------------------

The global route ended with no overflow in 30 congestion passes (usage 52% on Metal2, 37% on Metal3, 35% on Metal4, 14% on Metal5), as in run r11's trials. The flow's own timing after it was worse than the trial's: WNS -2.82 ns and TNS -3.62 ns against -0.06 ns and -0.09 ns. The renamed split-mux nets gave the placer a different netlist order, and the worst path ran through a ``sg13g2_buf_1`` placement repair buffer that drives 870 um of wire down the column to the next one (``place13881``, 0.66 pF at global route, 0.85 pF extracted). The electrical repair at global route left it, because its transition stayed under the kit's default limit of 2.5 ns in the estimate.

The detailed route stopped at its ten-pass limit with one violation:

======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
Pass     0        1        2        3        4        5        6        7        8        9        10
======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
Markers  37,092   18,832   18,324   2,677    705      247      146      66       38       20       1
======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========

The marker is a Metal2 spacing short of 0.21 um on ``u_core.u_hash_bank.captured[2][19]`` at (745.4, 1583.2) um, at the east mouth of a hash channel.

Sign-off
--------

.. code-block:: text

   PASS  design bench coverage mutants gatesim size equiv rtl structure crossings placement macros grid
         power ir lvs corners parasitics sdc constrained exceptions goals
   FAIL  routing      Metal2 spacing, 1 (u_core.u_hash_bank.captured[2][19]); top_layer, the 'tool:' row
   FAIL  drc          M2.b, 1 marker at (745.60, 1583.21)
   OPEN  antenna      133 nets over the ratio (worst 369 against 200)
   OPEN  slack        setup -3.976 ns slow (146 endpoints, TNS -131.8 ns); hold -0.085 ns fast (6 endpoints)
   OPEN  clocks       7 clock pins over 150 ps at typical (worst 297 ps, link clock delay cells)
   OPEN  electrical   178 slew and 141 capacitance pins at the slow corner
   SIGNOFF FAIL cardamom (not signed off): 22 passed; failed: routing, drc; open: antenna, slack, clocks, electrical

Power is 65.0 mW in the workload and the static IR drop passes. The worst setup and hold paths of every mode and corner, ten per class, are in ``r12/worst_paths.txt``. Setup misses in two classes:

- ``expander_list.expect_local`` to ``route_store.route_bist_fail`` (-3.98 ns), the buffer chain above.
- ``dispatch.header[12]`` to the 24 clock-gate enables of the SMP buffer (-2.10 to -2.40 ns): one register fans out to gates spread over the west strip.

Hold misses by up to 0.085 ns at the fast corner into the address and write-enable pins of hash way 0's SRAM, after the flow's repair had met its 0.05 ns margin on estimated parasitics.

The seven clock pins over 150 ps hang on two of the link clock's delay cells, each a size-1 delay gate driving seven or eight registers (``flow/link_clock_balance.tcl``).

Own checks
----------

============================ ============================================================ =======
Check                        Result                                                       Fault
============================ ============================================================ =======
``check-floorplan``          pass                                                         fails
``check-scan``               pass, chains of 1688, 1685, 1687 and 1684 registers          fails
``check-reset-x``            pass                                                         fails
``check-utilization``        50.32% of the free core area, against 54% +/- 0.5: miss      fails
``check-insertion``          3.380 ns at the slow corner, extracted                       fails
``check-current``            0.142 of the DC limit (Metal1)                               fails
``check-latency``            12.03 core cycles (102.34 ns) pad to pad                     fails
``check-signal-layers``      pass                                                         fails
``check-pad-map``            67 pads and 68 leads as in the pad map                       fails
============================ ============================================================ =======

What was not run
----------------

The routed ECO was not part of commit 744c1fa's ``make signoff``; run r13 adds it, and its trials on this run's routed database are recorded there. The board timing tables and the views were not built from this run.
