r10: the fixed outline with wider hash channels, from a clean checkout
=====================================================================

Trials before the run
---------------------

Every trial below ran on the fixed outline (core 1382.4 x 2180 um) with the RTL of commit 47bf13e, in its own flow variant, on three to six threads. Each was judged at global route.

=============================================== ========== ============ =================================================
Trial                                           Overflow   WNS at GRT   What it showed
=============================================== ========== ============ =================================================
Planned channels (hash 60, store 46, band 60)   790        -1.68 ns     overflow at both hash channels' west mouths
Hash 84, store 40, band 24 um                   506        -1.66 ns     mouths mostly clear; worst real path pend_entry[56] to table_port[0]
The same with the tree-stage changes below      627        -2.13 ns     table_port path cleared; worst regfile counter, then SRAM data setup
The same with one more electrical repair        627        -2.13 ns     that repair found nothing (placement parasitics); taken out again
=============================================== ========== ============ =================================================

.. image:: r10/trial_planned_channels.png
   :width: 600

The picture is the first trial, with the planned channels: horizontal overflow on the left, vertical on the right, both at the hash channels' west mouths.

The worst slack at global route of every trial is on the east outputs, whose forwarded clock gets a latency that mixes the two corners in the flow's session; sign-off, one corner at a time, did not show them in run r09. The slack figures in the table are the flow's own.

Mouths. Each hash channel sends about 320 nets to the west strip through its west mouth (counted on r09's global-route database), and across 80 um of channel and halos Metal3 and Metal5 give about 350 horizontal tracks after the routing reserves. The hash channels were therefore widened to 84 um, taken from the route-store channels (46 to 40 um, with 120 to 200 nets at their mouths) and from the band below the column (60 to 24 um). The column keeps its height and its place.

Hold delay on the forwarding compare. In the second trial the worst real path ran from the hash write entry ``pend_entry[56]`` through three hold delay cells (2.1 ns at the slow corner) into the lookup's forwarding compare and on to ``table_port[0]``. The delay cells were there for the SRAM data input, whose hold time is 0.36 ns and whose clock arrives 0.22 ns after the launching register's at the fast corner (run r09: ``pend_entry[54]`` into ``A_DIN[54]``, hold -0.16 ns). Hold repair put them ahead of the fork. Each SRAM data-input net that also feeds logic now gets one buffer that drives only the SRAM pins (219 of 441 nets), so the hold delay goes behind it.

Other changes at the tree, from r09's sign-off report:

- ``link_clk``: registers whose leaf leads the mean arrival by more than 0.3 ns get a delay cell (r09 at sign-off: 0.64 ns spread against 0.5 ns). In the trial, 4 leaf groups, spread 0.72 to 0.32 ns with placement parasitics.
- Clock fanout: the tree builder gave each attach-table PHY's address clock one root buffer for 16 registers. Clock nets over a fanout of 8 are split into groups of 8 (8 nets, 16 buffers).
- Nets behind ``test_mode``: the flow holds ``test_mode`` at 0, so the reset bypass nets were constant to repair_design, while sign-off judges them in both modes (r09: a nand2_1 across the core at 7.6 ns slew). repair_design runs once more with ``test_mode`` free (32 buffers on 20 nets).
- Antennas: the repair at global route treats nets within 30% of the ratio, and one round of repair and incremental detailed route follows the detailed route.

The RTL change after freeze (commit 47bf13e) registers the hash BIST compare per pair of ways beside its channel; its reason is run r09's record. bench 17/17, coverage 3/3 and mutants 2/2 passed on it before the run, in the sign-off's function checks.

Routed ECO on r09
-----------------

The routed ECO (``make eco``, flow/eco.tcl) with every net on a macro or pad pin routed again was run on r09's routed database. Its repair changed 452 cells and marked 3,335 nets for routing, but the detailed route assigned tracks to all nets of the design (132,246 vertical and 187,386 horizontal wires) and counted 227,078 violations at 30% of its first pass and 675,528 at 80%, after 25 minutes. It was stopped there. The detailed router does not treat the database's routed wires as fixed here; why was not found. The ECO stays out of ``make signoff``.

The run
-------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder, at commit 11b22ef, started 13:36. Every stage ran on eight threads, and nothing was pulled into the checkout during the run.

================================ =========== ====================================================
Stage                            Time        Result
================================ =========== ====================================================
Synthesis and floorplan          2 min
Placement                        8 min
Clock tree and repair            3.5 min     4 link-clock delay cells, 219 SRAM inputs split,
                                             8 clock nets split, 32 buffers behind test_mode
Global route and repair          16 min      627 overflow; worst slack -2.13 ns (flow, both corners)
Detailed route, 11 passes        2:03        43,723 violations after the first pass, 315 after the last
Antenna repair after the route               285 diodes
Detailed route again             running     14,932 after its first pass, 831 after its seventh
================================ =========== ====================================================

.. image:: r10/layout_grt.png
   :width: 300

.. image:: r10/congestion.png
   :width: 600

The layout at global route, and its overflow (horizontal left, vertical right). By region, from ``make congestion`` on the global-route report: over the macros' edges 351 horizontal and 75 vertical, the upper hash channel 198, the lower one 171, the lower route-store channel 30, the west strip 2.

The first detailed route took 2 hours 3 minutes, against 1 hour 26 minutes in r09, and left 315 violations against r09's 518. After its fifth pass 312 of its 1,127 markers lay in one 100 um square of the west strip (x 500 to 600, y 1700 to 1800 um), where r09 also had its worst short (``route_phy_addr[413]`` at 508.8, 1729.4 um); the west mouth of the upper hash channel no longer dominates. The antenna round after the route then put in 285 diodes, and the incremental detailed route that follows it starts again from the router's first pass: it rose to 14,932 violations and was at 831 after seven passes when this record was written. That round costs about an hour, not the 6 to 12 minutes that was assumed.

Where repair cannot reach
-------------------------

The flow's last report at global route still shows 85 slew and 55 capacitance misses. Two kinds were read on the trial's database:

- Nets that join several channels: a repair buffer at (1191, 2085) um drives five loads in four channels, from y 629 to 1646 um, with 0.95 pF of global-route wire. The column has no upright track, so the net runs round it, while repair_design plans its buffers on straight trees across the macros.
- Nets that cross the column: a nand2_1 east of the column (1602, 1536) drives two gates just west of it, 0.41 pF over the hash macro on Metal5. A buffer cannot stand on the macro, and the driver was left at size 1; the path from ``hash_bank.refused`` to a regfile counter is the worst real setup path at global route (-2.13 ns).

One more electrical repair after the timing repair, inside the flow's last incremental route, found nothing, since only placement parasitics are available there (fourth trial); it was taken out. Such nets need repeaters placed at the column's edges before routing, which no stage does yet.

Sign-off
--------

Not finished when this record was written: the detailed route after the antenna round was still running. Until it has run, r09 is the latest sign-off, and ``signoff/pending`` keeps r09's figures.
