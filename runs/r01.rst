r01: first full-size placement
==============================

The whole RTL (commit 2cdc8bc, ``SMP_SLOTS`` = 6) through ORFS synthesis, the designed floorplan, scan replacement and stitching, and placement, with the constraints and hooks of commit f7de5f6. Eight threads.

.. image:: r01/layout.png
   :width: 400

What it showed
--------------

Synthesis with ``ABC_AREA = 1`` gave 30,260 standard cells, 27,228 of them logic (3,030 buffers and 2 ties left out), with 6,319 flip-flops. Placement added scan, 14 lockup latches and 6,303 repair buffers, for 39,181 cells and 0.693 mm2, which is 43.1% of the core area left free by the SRAMs and halos. The four chains hold 1,583, 1,579, 1,579 and 1,578 flip-flops.

Worst setup endpoints by group, ideal clocks, before any timing repair:

.. code-block:: text

   core_clk      -6.017  u_regfile.table_rd_sel[2] -> u_spi_slave.read_hold[21]
   dec_clk_q     -2.616  u_east_tx.queue_count[2] -> u_east_tx.east_data[12]
   asynchronous  -2.380  u_clock_reset.u_spi_rst_sync.stage2 -> u_clock_reset.follower (recovery)
   east_clk      -1.808  u_east_tx.east_data[15] -> east_data[15]
   link_clk      -0.145  west_data[13] -> u_msg_fifo.gen_entry[5].value[82]

688 endpoints failed. Grouped by unit, the largest groups were the SPI register and table read path (regfile to spi_slave, -6.0 ns), discovery's own state (-4.75 ns, 89 endpoints), the FIFO read into dispatch (-3.8 ns, 48) and dispatch into the hash index (-3.1 ns, 17).

Global routing on the placed design:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          268776        222817           82.90%             2 / 13 / 95875
   Metal3          470752        233153           49.53%             7 /  2 / 38108
   Metal4          664024        525747           79.18%             2 / 20 / 220790
   Metal5          800559        219887           27.47%            12 /  2 / 22556
   Total          2204111       1201604           54.52%            23 / 37 / 377329
   [INFO GRT-0018] Total wirelength: 9901756 um

Diagnosis
---------

- The SPI read path selects one of thirteen 64-bit table words and the register file's read mux in one cycle, although a read frame leaves about 94 cycles. The east output registers on ``dec_clk_q`` capture half a core cycle after a ``core_clk`` launch through the queue logic. The falling-edge follower of the divider is released from reset half a cycle after the rising edge. These are RTL structure, not placement.
- The vertical layers carry the overflow. The half-perimeter wire length of the placed nets is 7.3 m; the SMP response buffer words (about 610 um a net), the attached-address registers (620 um) and the attached addresses of phys 0 to 7 that go to discovery (525 um) are the longest groups. The 64-bit BIST data and expected-data buses run to all nine macros across the column.
- Synthesis mapped for area, and placement ran no timing repair, so the figures overstate what the tree stage will see, but not by 6 ns.

What followed
-------------

The RTL registers the SPI read path in stages, precomputes the east beat in the core domain, releases the follower's reset on its own edge, and sends one BIST data bit to each bank in place of 64. The flow maps for delay, repairs timing after placement so that the recorded placed figure is the one the tree stage starts from, and the congestion map sets the channel and strip sizes.

Not run: clock tree, routing, power, IR drop, DRC and LVS.
