r09: routing reserves from global-route trials, then a full run from a clean checkout
===================================================================================

Global-route trials on run r08's databases
------------------------------------------

r08 overflowed 18,581 times after five congestion passes, and the cause given in its record was the column: only Metal5 crosses a macro, and about 750 nets join two channels. The trials below repeat the global route alone on r08's saved databases (``3_3_place_gp``, ``3_5_place_dp``, ``4_cts``) with other layer reserves and pass counts, so that the placement and the tree are the same in every row. Each ran on three or four threads.

================================= ============================== ====== =========== ==============================
Database                          Reserves Metal2 to Metal5      Passes Overflow    Where
================================= ============================== ====== =========== ==============================
r08 tree (``4_cts``), r08's route 0.65 0.30 0.15 0.15            5      18,581      over the hash macros, west strip
r08 tree                          0.65 0.30 0.15 0.15            20     72,995      everywhere
r08 tree                          0.40 0.30 0.10 0.15            20     18,073
r08 tree                          0.30 0.40 0.05 0.10            20     23,705      99.7% over the macros
r08 global placement              0.30 0.30 0.05 0.10            8      1,142
r08 detailed placement            0.30 0.30 0.05 0.10            8      1,675
r08 tree                          0.30 0.30 0.05 0.10            4      3,990
r08 tree                          0.30 0.30 0.05 0.10            8      2,375       hash channels' mouths
r08 tree, no repair after it      0.30 0.30 0.05 0.10            8      2,369
r08 tree                          0.30 0.15 0.05 0.05            8      531         hash channels' west mouths
================================= ============================== ====== =========== ==============================

Two things decided r08's overflow, and neither was the column's shape. The router's later congestion passes made the result worse, not better (18,581 after five passes, 72,995 after twenty), and once it had overflow in the strips it moved nets onto the macros, where no vertical track exists. Metal2's reserve of 0.65 left the strips too few upright tracks: with 0.30 the strips stay clear and the detours round the column fit. What is left sits where every wire of a hash channel leaves it sideways, at the west mouths, and a lower Metal3 reserve (0.15) gives those mouths the horizontal room they lack. The tree and the repair after it add little (2,369 against 2,375).

.. image:: r09/trial_reserves_old.png
   :width: 600

.. image:: r09/trial_reserves_new.png
   :width: 600

The first picture is r08's tree with r08's reserves after twenty passes, the second with the new reserves after eight. Horizontal overflow is on the left of each, vertical on the right.

A second trial kept the channel fences through detailed placement and moved every cell that the repair had left in a channel it did not belong to out to that channel's mouth. Its global route overflowed 4,765 times (against 1,675 for r08's own placement at the same reserves), and its placed setup slack fell from -0.07 to -1.35 ns on the hash BIST compare, whose cone joins both hash channels. The fences are therefore lifted after global placement as before.

Fix for the full run
--------------------

- Reserves 0.30, 0.15, 0.05 and 0.05 on Metal2 to Metal5, eight congestion passes.
- With the route no longer congested, the flow's repair at global route and its antenna repair before detailed routing run again; the detailed router stops after ten passes.
- The scan stitcher puts one lockup latch after an inverted-clock register and none before it, so chain 0 shifts in its length.

The full run
------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone with an empty build folder, at commit 3f9814a. Its first attempt sat for 25 minutes in the antenna repair at global route, whose own incremental route has no permission to leave overflow and kept looping, as in r08; it was stopped, the hook gained that permission (commit f149783), and the same checkout was pulled and started again, so make resumed at global route with synthesis, placement and the tree untouched. The fill change (3c7f5a2) and the bench change (f99a7da) were pulled before the GDS and sign-off steps ran, and the ECO files (d6f7b3d) as well, which ``make signoff`` does not use. The layout is therefore that of commit d6f7b3d. Every stage ran on eight threads.

.. image:: r09/layout.png
   :width: 300

.. image:: r09/congestion.png
   :width: 600

================================ =========== ============================================
Stage                            Time        Result
================================ =========== ============================================
Synthesis and floorplan          1:45
Placement                        10:45       setup slack 0.00 ns (placement parasitics)
Clock tree and repair            2:57        109 hold buffers
Global route and repair          13:03       547 overflow; 584 diodes, no antenna left
Detailed route, 11 passes        1:25:47     34,671 violations after the first, 518 after the last
Finish, GDS with seal ring, fill 6 min
Sign-off, both modes             47 min      DRC 2,792 s of it
================================ =========== ============================================

The detailed router stalled at about 700 violations from its sixth pass and ended at 518. Its markers at the fifth pass lay almost all in one place: 605 of 781 within 200 um of the west mouth of the upper hash channel (x 800 to 1000 um, y 1400 to 1600 um), where the global route's residual overflow also sits. Every hash channel wire that turns toward the west strip there shares a few horizontal tracks with the pins at the ends of the two macros.

Sign-off
--------

.. code-block:: text

   OPEN  antenna      fail nets: 133 nets break an antenna rule (worst ratio 388.96, at most 200.00)
   OPEN  electrical   fail slew/func/slow_1p08V_125C: 700 pins over
                      fail capacitance/func/slow_1p08V_125C: 247 pins over
   OPEN  slack        fail setup/func/slow_1p08V_125C: -7.4329 ns, u_core.u_hash_bank.captured[2][38]
                        to u_core.u_hash_bank.hash_bist_fail; 413 of 15232 endpoints miss
                      fail hold/func/fast_1p32V_m40C: -0.15578 ns, pend_entry[54] to gen_way[0] A_DIN[54]
   OPEN  clocks       fail port_skew/func/slow_1p08V_125C/link_clk: 0.63979 ns (at most 0.5)
                      fail slew/func/typ_1p20V_25C: 374.67 ps (at most 150), 2 of 6757 pins
   OPEN  routing      fail shorts: 188 shorts; fail top_layer: 47 nets above Metal5 (pad nets)
   OPEN  lvs          fail shorts: 4 shorts
   OPEN  drc          fail rule/M2.b: 27, M3.b: 6, M4.b: 26, M5.b: 2
   FAIL  record       fail pending/*: nothing fails under the pending row cardamom:record: remove the row
   PASS  design size structure bench placement crossings parasitics equiv corners coverage sdc
         constrained exceptions grid macros power gatesim ir rtl mutants goals
   SIGNOFF FAIL cardamom (not signed off): 21 passed; failed: record; open: routing, antenna, drc,
         lvs, slack, clocks, electrical

The verdict is FAIL only because the pending row for ``record`` outlived the run that wrote ``runs/signoff.csv``; the row is removed with this record. Every other miss was on the pending list, which now carries r09's figures. Against r08, the fill now meets every density rule, the DRC misses are four spacing rules, LVS has 4 shorts against 23, antenna 133 nets against 426, and gatesim passes all 24 items since the bench change.

The worst setup path is the hash BIST compare: it ORs the compare bits of both hash channels into one register, so its cone crosses from one channel's west mouth to the other through the crowded mouth, and the detours cost 7.4 ns at the slow corner (0.49 ns at typical). The hold misses are small (at most 0.16 ns) and lie on SRAM data inputs and one synchronizer input. Power in the workload is 76.5 mW.

Own checks
----------

The project's checks ran after sign-off on the routed database: ``check-utilization`` 51.8%, ``check-insertion`` 3.63 ns to the latest register (3.37 ns to the latest rising-edge one), ``check-current`` 0.379 of the DC limit, ``check-latency`` 12.03 core cycles pad to pad, ``check-reset-x`` and ``check-scan`` pass (each chain shifts in exactly its length: 1687, 1685, 1687, 1684), and each fault target failed as it must. ``check-floorplan`` failed on its scan-chain item with lengths 0: its tracer stopped at the delay cell that hold repair had put on each chain's scan input. The tracer was fixed after the run (it follows delay cells like buffers) and then gave the right lengths on this database, and a chain cut at its 3000th scan input fails it.

=============================================== ==================== ====================
Figure                                          r08                  r09
=============================================== ==================== ====================
Global-route overflow                           18,581               547
Router violations after the last pass           11,222               518
Worst setup, slow corner, sign-off (ns)         -7.71                -7.43
Worst hold, sign-off (ns)                       -0.43                -0.16
DRC rules failed                                11                   4
LVS shorts                                      23                   4
Nets over the antenna ratio                     426                  133
Core clock insertion, extracted (ns)            4.50                 3.63
Utilization of the free core area               51.0%                51.8%
Static IR drop, VDD and VSS                     0.21% and 0.16%      0.18% and 0.19%
Power in the workload (mW)                      76.6                 76.5
=============================================== ==================== ====================

Routed ECO
----------

The ECO stage (``make eco``, flow/eco.tcl) was started on r09's routed database in the same checkout while sign-off ran. Its repair changed 452 cells (141 buffers for slew and capacitance, 222 resized for setup, 88 hold buffers, three delay cells on early link-clock leaves) and rerouted 872 nets globally, but its detailed route stopped with DRT-1010 on 48 Metal2 wires that it read as non-orthogonal, next to SRAM pins. The database before the detailed route held no such wire by a decode of every net. A second attempt, in the working build on the same database, also routed again every net of a resized cell (1,136 nets) and stopped on the same 48 nets, so the router fails to read back its own wires on nets that the ECO did not touch: all 48 end on an off-grid SRAM or pad pin (``irq_core`` at a north pad, the rest at the macros' pin edges). flow/eco.tcl therefore now routes again every net on a macro or pad pin. A third attempt with that change did not start cleanly (the script was edited while the run read it) and was not repeated before the session ended, so the change is untested. The ECO is not part of ``make signoff``, and r09's figures are those of the base route.

Fix for the next run
--------------------

- The outline fixed at 54% (core 1382.4 um wide) makes the strips narrower, so the west mouths of the hash channels need room first: keep the hash channels' end rows free of logic, or move the mouth's turning wires onto Metal5 with a route guide.
- Pipeline the hash BIST compare per channel (one register per pair) before the OR: the path crosses both channels and misses setup by 7.4 ns. This is an RTL change after freeze, for which this record is the reason.
- Get the routed ECO through its detailed route, then repair slew, capacitance, hold and antennas on it.

Not run or not judged: the routed ECO (above), and any stage on the fixed outline after its floorplan.
