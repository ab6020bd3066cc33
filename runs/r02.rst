r02: placement after the congestion diagnosis
==============================================

The RTL of commit 494f26d (long paths registered, one BIST data bit) through synthesis and placement with the flow changes of commit b68b407: scan chains ordered by band, pad rows closed to signals, a west share of 0.75 for the strips, timing-driven mapping (``ABC_AREA = 0``), and timing repair after detailed placement. Eight threads.

.. image:: r02/layout.png
   :width: 300

.. image:: r02/congestion.png
   :width: 500

The congestion maps show global-route overflow, horizontal on the left and vertical on the right; r01's map is in ``r01/congestion.png``.

Cause of r01's overflow
-----------------------

Global routing on r01 with a congestion report put 44% of the overflow over the SRAMs, 35% over the pad rows, 15% in the west strip and under 2% in the channels. The scan stitcher sorted its bands and then sorted again by x, and since ``lsort`` is stable, x became the primary key: every chain ran from south to north through every band. The 6,319 scan links carried 3.15 m of the 5.38 m of vertical wire. Lower layer reserves (0.3, 0.3, 0.15, 0.15 at global route) took the total only from 377,329 to 277,910, so the reserves were not the cause. Over the pad rows the router counted the gaps between the pads' supply rails as tracks that cannot be built.

Figures
-------

================================== ============== ================ ==================
Run                                r01            r01 netlist,     r02
                                                  stitch and repair
================================== ============== ================ ==================
Cells                              39,181         38,920           32,502
Standard-cell area                 0.693 mm2      0.690 mm2        0.703 mm2
Utilization of the free core area  43.1%          42.9%            43.7%
WNS / TNS (ns)                     -6.02 / -1125  -0.38 / -2.9     -0.64 / -2.9
Global-route overflow              377,329        48,910           33,831
================================== ============== ================ ==================

r02 before repair was -5.87 ns. Synthesis with ``ABC_AREA = 1`` gave 31,054 cells and -0.19 ns after repair, with ``ABC_AREA = 0`` 24,605 cells and -0.03 ns on ``core_clk``; we kept the second for its cell count and its core-clock slack.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          176664         99405           56.27%             1 /  4 / 4153
   Metal3          319013        149724           46.93%             6 /  1 / 3544
   Metal4          440342        222678           50.57%             1 /  8 / 24810
   Metal5          537913        116359           21.63%             7 /  1 / 1324
   Total          1473932        588166           39.90%            15 / 14 / 33831
   [INFO GRT-0018] Total wirelength: 5116874 um

Worst endpoints after repair, slow corner, ideal clocks:

.. code-block:: text

   -0.635  u_sram_bist.expect_delay[1] -> u_hash_bank.hash_bist_fail
   -0.415  u_east_tx.east_data[*] -> east_data[*]   (7 endpoints; the forwarded clock's pad delay counts only after the tree)
   -0.31   scan_lockup_* -> u_spi_slave.*/SCD       (shift-only paths timed in the functional SDC)

Diagnosis and what followed
---------------------------

- 90% of the remaining overflow is vertical over the SRAMs: the capture registers of the route-store and hash macros, and the SRAM address and data-in nets, connect channels that lie one above the other, and the global router crosses the macros where Metal2 and Metal4 have no tracks. The registers of each channel and their consumers have to be kept at their channel, by placement regions or by the RTL; that is open.
- The BIST strobe and expected bit now leave ``sram_bist`` a cycle early and are registered beside each bank (commit 597e7ca).
- The east output registers are to be placed beside the east pads, as the specification plans; r02's ``east_data[0]`` register was 900 um from its pad.
- Utilization stays below the 54% target. At 54%, counting about 0.04 mm2 for the tree and hold buffers, the core would be 1308 um wide and the die about 2019 um; the strips would lose 17.5% of their vertical tracks while the west strip already overflows at the hash heights.

Not run: routing, power, IR drop, DRC and LVS.
