Cardamom-ERT specification
==========================

Cardamom-ERT is the route-table engine of a SAS drive-shelf expander. It sits between the link-layer device on the west side of the board and the connection manager on the east side. Every OPEN that the link layer receives is looked up here and answered on the east bus with a one-beat decision. Behind the lookups, a discovery engine walks the expanders attached to the 8 table-routing phys and keeps the route tables and the hash table current.

The chip is one flat level in IHP SG13G2: a 67-pad ring around a core of about 30,000 cells and nine single-port SRAMs, clocked at 117.5 MHz (8.51 ns). We harden no partition. Each unit exists once, and a partition boundary would only cut across the lookup path. What is seen at the pins and in the registers is fixed in the interface note (Cardamom-ERT interface), and this specification does not repeat its encodings.

Figures marked as estimates come from hand calculation or from the SRAM and pad Liberty at the slow corner, not from a run. Measured figures name the run that gave them: a flow run by its record (r01), a testbench run by its name (workload run). The RTL is frozen at commit bfe1cf0, and the die outline below was fixed then from the cell area measured after clock tree synthesis and repair in run r09.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 40 16 12 12 10

   * - Unit
     - Module
     - Clock
     - Memories
     - Cells (est.)
   * - West receive: input registers and message assembly
     - ``link_rx``
     - link
     -
     - 900
   * - Message FIFO, 8 entries of 83 bits, Gray pointers
     - ``msg_fifo``
     - link, core
     -
     - 1,600
   * - Dispatch by message type, lookup stage S0
     - ``dispatch``
     - core
     -
     - 800
   * - Direct-attach table, 24 addresses and 24 comparators
     - ``attach_table``
     - core
     -
     - 5,500
   * - Hash bank: way indexes, capture, compare, insert, delete, forwarding
     - ``hash_bank``
     - core
     - 4 x 512x64
     - 4,000
   * - Merge of direct, table and subtractive results
     - ``lookup_merge``
     - core
     -
     - 400
   * - East transmit: decision queue, SMP request queue, output registers
     - ``east_tx``
     - core, dec
     -
     - 1,500
   * - Discovery engine and SMP slot table
     - ``discovery``
     - core
     -
     - 5,000
   * - SMP response buffers, ``SMP_SLOTS`` x 64 bytes
     - ``smp_buffer``
     - core
     -
     - 5,000
   * - Expander list
     - ``expander_list``
     - core
     - 1 x 256x64
     - 600
   * - Route-table store, 8 phys x 256 route indexes
     - ``route_store``
     - core
     - 4 x 512x64
     - 1,500
   * - SPI slave
     - ``spi_slave``
     - spi, core
     -
     - 800
   * - Registers, counters and interrupt
     - ``regfile``
     - core
     -
     - 2,000
   * - SRAM BIST and zero fill of all nine macros
     - ``sram_bist``
     - core
     -
     - 1,800
   * - Clock muxes, divider and reset synchronizers
     - ``clock_reset``
     - all
     -
     - 300
   * - Pad ring and core
     - ``cardamom_chip``, ``ert_core``
     -
     -
     -

The cell estimates add up to about 31,700. The synthesis of run r01 gave 27,228 logic cells and 6,319 flip-flops, so the estimates run high. Macros, clock gates and synchronizers sit behind wrappers: ``sram_512x64`` and ``sram_256x64`` (RM_IHPSG13_1P_512x64_c2_bm_bist and RM_IHPSG13_1P_256x64_c2_bm_bist, ``A_DLY`` tied high), ``clock_gate`` (sg13g2_slgcp_1), ``clock_mux``, ``sync_2ff`` and ``reset_sync``. SG13G2 has no enable flop, so wide register banks (attached addresses, SMP buffer words, FIFO entries) are written through clock gates rather than enable muxes.

``SMP_SLOTS`` sets the size, and it is 6. Each slot holds one outstanding SMP request with its tag, timer and 64-byte response buffer. We planned 4 and accepted 2 to 6, to be set after the first synthesis to the value that brings the logic nearest 32,000 cells. The first flat synthesis gave 20,649 logic cells with four slots and 21,925 with six, about 640 cells a slot against the 1,200 we had estimated. Every accepted count stays below 32,000, so we took the nearest, 6. Discovery time scales inversely with it and the lookup rate does not depend on it.

Lookup pipeline
---------------

``link_rx`` assembles a whole message and writes it into ``msg_fifo`` as one entry at the edge that captures its last beat. The earlier beats come from the assembly register and the last beat straight from its input pad. The core sees the entry once the write pointer has passed a two-stage synchronizer, and from then on the lookup runs on the core clock.

===== ========== ================================================================================
Stage Core cycle Work
===== ========== ================================================================================
S0    c          type decode of the FIFO head register; lookup address, tag and the four way
                 indexes registered
S1    c+1        way indexes to the four SRAM address pins; all 64 address bits compared with
                 the 24 attached addresses and ``OWN_ADDR``
S2    c+2        SRAM read data captured beside each macro; direct match vector registered
S3    c+3        tag compare per way (60 bits, valid, NAA nibble 5); forwarding select;
                 lowest attached matching phy encoded
S4    c+4        merge in the order own address, direct, table, subtractive, reject; decision
                 registered
E     c+5, c+6   decision taken by the east output register on ``dec_clk_q``
===== ========== ================================================================================

Each way has its own index, a different XOR fold of the 60 address bits (the fold is given in Cardamom-ERT interface, section Hash table). With one shared 9-bit index, 512 distinct addresses leave at least one full set in about 85% of tables. With a fold per way this falls to about 0.1% (estimate). An insert that still finds no free way is refused and counted.

The FIFO head register samples the entry at the next read pointer in every cycle, so the edge that shows an entry to the core also registers it, and S0 starts from registers. An SRAM read takes 6.4 ns at the slow corner, so the read data is registered beside the macro pins and compared in the next cycle. S0 computes the index folds. S1 carries a two-input mux with a registered select and about 650 um of wire to the macros, because the FIFO head shows a lookup one cycle before its S1 and every other access to the port is chosen and registered a cycle ahead. The hash bank accepts a lookup in any cycle in which the previous lookup started at least two cycles earlier, and a lookup always wins the macro port. Maintenance accesses (insert, delete, fill and SPI table reads) take the cycles that lookups leave, which is at least every other cycle. OPENs arrive at least 5 link cycles apart, which is still more than 4 core cycles after synchronizer jitter, so the two-cycle rule does not hold a lookup back.

``dispatch`` takes one message from the FIFO in each core cycle and does not hold the FIFO head. The west bus has no flow control, and this keeps the FIFO from overflowing under back-to-back one-beat messages.

Latency budget
~~~~~~~~~~~~~~

Latency runs from the ``west_clk`` edge that launches the last beat of an OPEN onto the west pads to the ``east_clk`` edge at which the connection manager captures the decision at the east pads. The limit is 13 core periods with no SMP request on the east bus. We derive the worst case step by step.

#. The last beat is captured one link period after its launch, 10.0 ns or 1.18 core cycles. The same edge writes the FIFO entry and advances the write pointer.
#. The pointer passes the two-stage synchronizer in at most 2.0 core cycles. A first stage that goes metastable and misses the value simply takes the place of the wait for the next core edge, so the worst case is two periods and not three.
#. S0 to S4 take 5.0 cycles, and the decision is registered at the end of S4.
#. ``dec_clk_q`` rises on every other falling edge of ``core_clk``, so the decision waits 0.5 or 1.5 cycles for the east output register. The worst case is 1.5.
#. The output register launches a quarter of the decision period after the forwarded edge, and the neighbour captures on the next ``east_clk`` rising edge, three quarters of 17.02 ns later, which is 1.5 core cycles.
#. The link pad and link clock tree delay the capture in step 1, and the divider, the ``east_clk`` pad and its 10 pF load delay the capturing edge in step 5. Together they add about 7.2 ns, or 0.85 cycles (estimate).

============================================================ ====================
Step                                                         Core cycles, worst
============================================================ ====================
Launch of the last beat to its capture and the FIFO write    1.18
Write pointer synchronizer                                   2.00
S0 to S4                                                     5.00
Wait for ``dec_clk_q``                                       1.50
Output register to the capturing ``east_clk`` edge           1.50
RTL total                                                    11.18
Pads and clock trees at both ends (estimate)                 0.85
Pad to pad (estimate)                                        12.03
============================================================ ====================

This leaves about one cycle against the limit. A separate west input stage would cost 1.18 cycles and a register stage for the cross-die wire one more, so we plan neither. The bench measures the RTL part in the sustained run over all phases of the two clocks, and a script of ours adds the pad and tree delays from the routed timing. The workload run measured 11.17 core cycles at worst on the RTL of commit d61dc8a. ``check-latency`` measures the pad-to-pad figure on the routed design: 12.04 core cycles (102.45 ns) in run r16. A decision can wait behind at most one SMP request that has already started (5 beats, 10 core cycles), which the limit leaves out as contention.

Table maintenance and ordering
------------------------------

A hash entry holds 60 address bits, a 3-bit wide port and a valid bit. A route entry holds 60 address bits, valid, disabled, the found bit and one zero bit. Each route-store macro holds the tables of two table-routing phys (256 indexes each), so one wide port's table lies in two macros. Its four phys always hold the same table and are written together.

- Insert, delete and the found-bit passes are read-modify-write operations. The hash bank runs one operation at a time, so two inserts never pick the same free way.
- An insert of an address that a way already holds at its index rewrites that way's port and never takes a second way. Otherwise it takes the lowest-numbered invalid way, or is refused, counted in ``REFUSED_COUNT`` and raised as cause ``refused``.
- A delete carries the port and clears only a way whose address and port both match.
- A lookup whose S1 falls after an operation's read, and before that operation's write is visible to the lookup's compare, matches each way's index against the pending operation and takes the pending entry in place of the way it replaces. A lookup therefore sees every operation whose read came before its own read.
- An operation reads in a cycle r that no lookup takes, sets its pending record at r+2 and writes in the first free cycle from r+4, which is r+4 or r+5 because its access is chosen a cycle ahead and a lookup always wins the port. The record forwards in every S3 from r+3 through the cycle after the write. The RTL keeps the record until the next operation decides, which is longer. The hash pipeline model shows that a record dropped at the write lets a lookup with S1 at r+3, which compares at r+5, miss an insert written at r+4.
- An operation completes some cycles before the pins can show it. The interface guarantees its effect for every OPEN whose last beat arrives 12 core cycles or more after ``STATUS.hash_busy`` falls.
- After a chip reset, a core reset and a BIST run, all nine macros are zero-filled in parallel through their BIST ports. The fill writes one word a cycle, 512 words in a 512x64 macro, and takes about 520 core cycles. Until ``STATUS.fill_done`` rises the hash bank gives no table hit, and its rise starts a walk.
- The fill gate is sampled with the lookup's read in S1 and travels with it to the compare, and it is closed while the fill or BIST holds the macros. Sampled at the compare, it lets a lookup that read a set just before the fill wrote it hit on power-up contents (Cardamom-ERT design review, cases M4 and B3).
- BIST runs only while the core is held in reset, so the tables are not live during a march. It runs March C- with all-zero and all-one data over all nine macros in parallel, 10 operations on each of 512 words for each data pattern, about 10,000 core cycles.
- SPI table reads wait for lookups and for at most one insert or delete. The 8 dummy clocks of a read frame give the core about 94 cycles (800 ns at 10 MHz) to fetch the word. While the core is in reset the table units never answer, so the register file ends a table read at once with zero.

After a completed walk and its sweep, the hash table holds one entry for each address of a valid route entry, with that entry's wide port, as long as no address is reachable through both wide ports.

Discovery
---------

A walk finds every device reachable through each wide port and ends with the route tables and the hash table holding those devices. Lookups keep using the old entries throughout.

A walk starts on the end of the zero fill, on a BROADCAST (CHANGE) from any phy, on a phy event that changes the link state, device type or attached address of a table-routing phy (0 to 7), and on a write to ``CONTROL.walk_start``. A start during a walk restarts it from the clearing pass. A start during a sweep sets a flag, and the walk begins when the sweep ends.

- The walk first clears the found bit of every route entry, in one read-modify-write pass over the four route-store macros in parallel (512 reads and 512 writes, about 1,100 core cycles).
- For each wide port it takes the attached expander from the lowest attached phy of the port with device type 2, and puts it in the expander list with its wide port.
- Each listed expander is asked with REPORT GENERAL for its phy count and then with DISCOVER for each phy. The fields used, and the rule for what counts as attached, are in Cardamom-ERT interface, section The walk.
- To record a device at wide port W, the walk reads W's table, one copy of it, from index 0 upwards. A hit sets the entry's found bit and sends the insert (address, W) to the hash bank again, which only rewrites the port of a held address. Without it, a drive that moves between the wide ports during a walk can keep its route entry and lose its hash entry at the next sweep (Cardamom-ERT design review, case M2). Otherwise the address is written at the lowest route index whose entry was invalid, with valid and found set, in all four copies, and an insert (address, W) goes to the hash bank. The same pass finds both the hit and the lowest invalid index. Entries never move, so a device that stays in place keeps its index and its hash entry.
- A search takes at most 256 reads. The route store is not on the lookup path, so it reads one word a cycle, and recording 512 addresses into full tables takes at most about 131,000 reads, 1.1 ms (estimate).
- A device is not recorded when its address is the chip's SAS address (``OWN_ADDR``) or that of an expander already in the list, and a device whose NAA nibble is not 5 is ignored. A recorded expander also goes into the expander list and is walked in turn.
- When every listed expander has been asked and every request answered, the walk completes and the sweep runs. The sweep clears each valid route entry whose found bit is clear and deletes its address with that wide port from the hash table. A replaced drive loses its hash entry this way, and a drive moved to the other wide port has already been inserted with its new port, so the delete of the old pair finds nothing to clear.
- A DISCOVER answered with function result PHY VACANT (0x16) or PHY DOES NOT EXIST (0x10) has nothing attached. Any other non-zero function result counts as no answer. The request is sent again, at most twice, and the walk then ends incomplete. Taken as "nothing attached", one failed REPORT GENERAL would let the sweep delete every device behind its port.
- When a REPORT GENERAL stays unanswered, its expander's DISCOVERs are not sent, so the walk still ends.
- A walk that ends with a request still unanswered after its retries does no sweep, raises ``walk_incomplete`` and leaves the tables as they are.

SMP exchange
~~~~~~~~~~~~

An SMP request is a 5-beat descriptor on the east bus: slot, walk bit, function, wide port, phy identifier and the target expander's address. The connection manager opens the connection through the named wide port, builds the SMP frame with its CRC and returns the response in chunks of up to 8 bytes, with ``final`` on the last chunk. A short or error response therefore completes its slot without a timeout.

- Up to ``SMP_SLOTS`` requests are outstanding. A request is answered by a chunk with its slot, its walk bit and ``final`` set.
- The walk bit flips at every walk start and restart.
- The chunk number is 7 bits. Chunks 0 to 7 fill the 64-byte buffer. The data of chunk 8 and above is discarded, but its ``final`` flag is acted on.
- A request with no final chunk after ``SMP_TIMEOUT`` core cycles times out and is sent again, at most twice, from a different slot when one is free.
- A slot whose request timed out, or was outstanding at a restart, is quarantined. It is reused only after its final chunk arrives, which is then dropped, or twice ``SMP_TIMEOUT`` after its request was sent, whichever comes first. A quarantine of one ``SMP_TIMEOUT`` from the restart is too short, because two quick restarts bring the walk bit back while the old response may still come.
- After a chip or core reset every slot is quarantined, since a request from before the reset may still be answered.
- A chunk for a free or quarantined slot, or with a walk bit other than its slot's, is dropped and counted in ``SMP_DROP_COUNT``.

Two Murphi models are checked with rumur at the smallest size at which requests collide. One covers the SMP exchange with the walk (slots, walk bit, timeouts, retries, quarantine, restarts, found bits and the sweep). The other follows the hash bank pipeline cycle by cycle with its tables, its forwarding and the lookup priority at the port. Their results and what they leave out are recorded under Verification.

Clocks and modes
----------------

============== ======================================= ============ =============================================
SDC clock      Source                                  Period       Use
============== ======================================= ============ =============================================
``core_clk``   port ``core_clk``                       8.51 ns      core, SRAMs, divider
``link_clk``   port ``west_clk``                       10.0 ns      west input registers, assembly register, FIFO
                                                                    write side; asynchronous
``spi_clk``    port ``spi_sck``                        100 ns       SPI shift register; asynchronous, 10 MHz at
                                                                    most, runs only in a frame
``dec_clk``    divide-by-2 register on ``core_clk``    17.02 ns     forwarded clock
               rising
``dec_clk_q``  register on ``core_clk`` falling that   17.02 ns     east output registers
               follows ``dec_clk``
``east_clk``   generated on port ``east_clk`` from     17.02 ns     east bus budget
               ``dec_clk``
``scan_clk``   port ``core_clk`` in shift mode         40 ns        every register in shift mode
============== ======================================= ============ =============================================

Setup uncertainty is 3% of the core period (0.256 ns) on the core clock and on the clocks divided from it, since a divider adds no jitter. Every other clock takes 3% of its own period. Hold uncertainty is 50 ps on every clock. Clock and divider cells are instantiated in ``clock_reset``, and each generated clock is defined on the buffer that follows its register.

There are two modes.

- ``func``: every clock runs as above and ``test_mode`` is low.
- ``shift`` (``test_mode`` and ``scan_en`` high): every register is clocked from the ``core_clk`` pad at 25 MHz. Test muxes replace ``west_clk`` and ``spi_sck``, and the divider is bypassed. Four chains enter on ``west_data[3:0]`` and leave on ``east_data[3:0]``. A chain that passes between two functional clock domains gets a lockup latch, and no chain ends on the first stage of a synchronizer. Every ``clock_gate`` has its test enable on ``scan_en``.

Resets
------

The chip reset is asserted asynchronously at every register and released through a ``reset_sync`` in each clock domain. The core and link resets reach the core clock's registers synchronously. The register bit sets a hold register, and every register that the reset clears takes its reset value at each core clock edge from the one that sets the hold register to the second after it falls, so the release matches that of a ``reset_sync``. The FIFO's read side and the phy state take the OR of both resets in the same way one edge later, from a register of their own. Every register that these resets clear is on the ungated core clock, so no clock gate can hold a clear back. Every path from a cleared register into one that the reset leaves alone, such as the register file or the east output registers, is then timed like any other. Only the FIFO's write side, in the link domain, takes the core and link resets asynchronously, through its own ``reset_sync``.

============ ========================= =============================================================== ========================
Reset        Source                    Clears                                                          Minimum length
============ ========================= =============================================================== ========================
Chip         ``rst_n`` pad             every domain, registers and counters included                   200 ns, clocks running
Core         ``CONTROL.core_reset``    lookup pipeline, table control, discovery, east queue, FIFO,    bit set for 200 ns
                                       attached state
Link         ``CONTROL.link_reset``    ``link_rx``, FIFO, attached state                               bit set for 200 ns
SPI frame    ``spi_csn`` high          SPI shift register and bit counter                              100 ns
============ ========================= =============================================================== ========================

The register file, the counters, ``OWN_ADDR``, ``SUBTRACTIVE`` and ``SMP_TIMEOUT`` are cleared by the chip reset only. No port accepts a transfer while the logic behind it is in reset.

Core reset alone
  The bit takes effect at the next east message boundary, so an SMP request on the east bus is never cut. ``east_valid`` then stays low. The FIFO is cleared and ``link_rx`` drops every beat until the core is out of reset. Every phy is marked unattached, and every SMP slot is quarantined. On release the zero fill runs, and a walk follows it.

Link reset alone
  ``link_rx`` and the FIFO are cleared and west beats are dropped. Every phy is marked unattached. Lookups already past S0 finish and get their decisions, because the direct-compare stages of ``attach_table`` stay on the core reset and only the phy state takes the link reset. Discovery continues, and any response lost meanwhile is handled by its timeout and retry.

Either of them, alone or together
  ``msg_fifo`` has a single reset, the OR of the link and core resets. The read side takes it at the core clock edge that sets the hold register and the write side just after that edge, and each side is released on its own clock. The write side writes only after it has seen, through a synchronizer, that the read side is out of reset. A reset of one side therefore never replays or drops an entry. ``link_rx`` follows message boundaries on every beat, through link and core resets too, since only the chip reset clears that state. After a link or core reset it takes no message before the first header that follows the last beat of the message in progress, so a message cut by the reset is dropped whole. Once ``STATUS.west_ready`` is 1 the link layer resends the phy event of every phy, and those that find an attached table-routing phy start a walk. With both resets the FIFO opens when the later of the two is released.

Chip reset
  Clears everything but the attached addresses, which have no reset. The register-bit resets are cleared with the rest.

SPI frame
  Clears only the shift register and bit counter, so a frame cut short has no effect.

In ``test_mode`` each domain's reset comes from the ``rst_n`` pad through a mux after its ``reset_sync``, and the register-bit resets and the ``spi_csn`` clear are gated off, so a shift cannot reset the core.

Minimum lengths
~~~~~~~~~~~~~~~

The chip reset needs no clock edge to assert and the core and link resets need one core clock edge, so the lengths are set by what must happen while a reset is held.

- Core reset: the bit may wait up to one SMP request (5 decision beats, 10 core cycles, 85.1 ns) for the east message boundary. ``link_rx`` then sees the reset through a two-stage synchronizer in the link domain, which takes up to 3 link periods (30 ns). That is 115.1 ns, and 200 ns leaves about 85 ns of margin.
- Link reset: the core side takes it at the second core clock edge after the bit is set. We use the same 200 ns as for the core reset so that the bench drives one length. Either bit is set by one SPI write frame and cleared by another, and a frame of 40 bits lasts at least 4 us at 10 MHz, so software always meets the minimum.
- Chip reset: the FIFO's two sides and the reset synchronizers pass reset state between the core and link clocks through two-stage synchronizers, so both clocks must run during the reset. The slowest of those takes 3 link periods (30 ns), and 200 ns (23 core and 20 link periods) covers it with margin.
- SPI frame: 100 ns is one period at the highest SPI clock. The core takes the end of a write frame through a synchronizer in 3 core cycles (25.5 ns), well before the next frame can shift in a new command.

Floorplan
---------

The west and east pad rows set the die height, and utilization sets its width. The die is taller than wide.

Die height
  Each row holds 25 pads at a 90 um pitch (80 um pad cell and a 10 um filler, which keeps the bond pads 20 um apart). Seal ring and bond pads take 140 um and the pad cells 180 um at each end. The height is 2 x (140 + 180) + 25 x 90 = 2890 um.

Core height
  The core is inset 35 um from the pad ring for the core ring, so it is 2890 - 640 - 70 = 2180 um tall.

SRAMs
  A 512x64 macro is 784.48 x 191.34 um and a 256x64 macro 784.48 x 118.78 um. With 10 um halos they take 804.48 x 211.34 um and 804.48 x 138.78 um. The nine macros with halos cover 8 x 170,019 + 111,646 = 1.472 mm2.

Column
  The nine macros form one column. Only R0 and MX are used, so Metal5 (horizontal) crosses every macro from west to east. Pins lie on the south edge in R0 and on the north edge in MX, so macros face each other in pairs across a pin channel and meet back to back across their halos only. From south to north the column holds a route-store pair, the two hash pairs, the second route-store pair and the expander list, whose pins face north.

Channels
  Each channel holds the capture registers, compare, write registers and BIST compare of its two macros. A route-store pair needs about 17,000 um2 of cells (estimate). A 40 um channel holds 10 rows of 3.78 um, 10 x 3.78 x 784.48 = 29,650 um2, so it is a little over half full before repair. The hash channels also carry the tag compare and forwarding and are 84 um wide, which holds 22 rows (65,240 um2). The upper route-store channel is 64 um wide, since it also carries the discovery engine's table traffic to the upper route-store pair and the expander list.

  The read-data select of the hash ways and of the route-store copies takes one word from four macros in two channels. Synthesis maps it to mux4 cells, which sit between the channels, so each channel would send two words per bit through its mouths. The flow splits each of these cells into one mux2 per channel and a mux2 that joins them (128 cells), so that each channel sends one word.

  The plan had 60 um hash channels, 46 um route-store channels and a 60 um clock band. Every wire that leaves a hash channel toward the west strip turns out of it at its west mouth, about 320 nets for each hash channel in run r09, where Metal3 and Metal5 offer about 350 horizontal tracks across 80 um after the routing reserves. Run r09 overflowed there and its detailed route left 518 violations at the upper mouth. With the fixed outline, a global route with the planned channels overflowed 790 times and one with 84 um hash channels, 40 um route-store channels and a 24 um band 506 times (placement trials before run r10, same netlist); the column keeps its height. With the read selects split, the upper route-store channel overflowed at both mouths, and widening it from 40 to 64 um took the overflow from 1,124 to 476 (trials of run r11).

  Global placement holds each hash channel to 45% and the 90 um of strip beside its west mouth to 40%, and every legalization keeps a free site beside each four- or five-pin gate, up to the routed ECO's antenna rounds, whose diodes are placed without it. The mended RTL sends about a third more nets through the upper channel's west mouth than the RTL before it (308 to 310 against 227 after the tree in runs r25, r27 and r28, against the earlier RTL's build in run r25's record). With the hold alone (run r26) the markers moved beside the held box, and with the padding alone (run r27) they stayed at the mouth, 344 to 359 of them after six to eight passes. With both, the mouth keeps about 0.30 of its area in cells against 0.53, and runs r28 and r29 routed clean at passes 9 and 10 of their detailed routes (counted from 0).

Column height
  Macros 8 x 191.34 + 118.78 = 1649.5 um, halos 9 x 20 = 180 um, channels 2 x 84 + 40 + 64 = 272 um, together 2101.5 um. The 24 um clock band below the column brings the stack to 2125.5 um and leaves 54.5 um at the north end of the 2180 um core for the expander list's pin band.

Core width
  The plan estimated the netlist at about 0.75 mm2, with 15 to 20% more for the tree, hold buffers and repair, and sized a core 1415 um wide for 0.87 mm2 of cells. Run r09 measured 832,935 um2 after the tree, repair and antenna diodes (51.8% of that core's free area). At 54% the free area must be 832,935 / 0.54 = 1.542 mm2, and with the macros and halos the core is 1.542 + 1.472 = 3.014 mm2. Over 2180 um that is 1382.7 um, and the core is fixed at 1382.4 um (2880 sites of 0.48 um), 54.0%.

Die width
  1382.4 + 70 + 640 = 2092.4 um, against a height of 2890 um. The die is 6,047,036 um2, the core 355 to 1737.4 um by 355 to 2535 um.

The first placement (run r01) came to 39,181 cells and 0.693 mm2 with scan and repair buffers, before the clock tree and with no timing repair. That was 43.1% of the free core area of the planned outline against the 54% target. The same run had a worst setup slack of -6.0 ns with ideal clocks and a global routing overflow of about 377,000, mostly on Metal2 and Metal4. The run record r01 gives the causes.

With the clock band at the bottom of the core, the hash channels lie at 701 to 788 um and 1211 to 1298 um inside the core, 1056 to 1143 um and 1566 to 1653 um from the south edge of the die (rows snapped to 3.78 um). The pad map places the west and east data pads across those heights, with each clock pad in the middle of its data group and the IO supply pairs spread among the signals.

The 578 um of core width beside the column and its halos form two strips. The west strip carries about three quarters of the logic and takes 433 um, the east strip 145 um.

- West strip: ``link_rx`` and ``msg_fifo`` at the west data pads, ``dispatch`` and ``attach_table`` at the west mouths of the hash channels, ``discovery`` and ``smp_buffer`` above and below them.
- East strip: ``lookup_merge`` at the east mouths of the hash channels, ``east_tx`` with the divider at the east data pads, and ``route_store`` control, ``regfile`` and ``sram_bist``.

This is the placement that the floorplan is sized for, not one that the flow enforces. The placer takes the units where their wires pull them, and in the trials of run r11 it put most of ``discovery`` in the east strip and ``regfile`` in the west. Fencing the units into their strips in the global placer kept every unfenced cell out of the fenced areas as well, which doubled the wire length (30,134 global-route overflow against 1,124 without fences), so the units are not fenced.
- ``spi_slave`` sits at the north pads and the clock entry at the south pad, where the 24 um band below the column carries the clock trunk to both strips.

Signals route on Metal1 to Metal5, with only Metal5 over the SRAMs.

Compact derivative
~~~~~~~~~~~~~~~~~~

The derivative ``cardamom_compact`` carries the same RTL, constraints, pads, SRAMs and testbench as release 1.1 on a narrower die. Release 1.1's layout (run r16) measured 791,980 um2 of cells after the tree, repair and antenna diodes, 51.53% of the free area of the 1382.4 um core, because the outline had been fixed from run r09's larger cell area. ``make ... OUTLINE=compact`` selects this outline (``flow/outline.mk``), and everything else in the flow finds the die, core, column and pads by query.

Core width
  Utilization is measured against the core area of the database, which is the extent of the rows: 576 rows of 3.78 um (2177.28 um), and the whole sites from the first one at x = 355.2 um. ``check-utilization`` reads run r16 on this base as 51.53%. On the same base the release's sizing figure (run r09's cells in a 1382.4 um core) is 54.19%, not the 54.0% above, which counted the full 2180 um.

  At 54.0% the free area must be 791,980 / 0.54 = 1,466,630 um2, and with the macros and halos (1,471,796 um2) the core is 2,938,426 um2, which over 2177.28 um is 1349.6 um of rows. The core is fixed at 1350.24 um (2813 sites of 0.48 um from x = 355 um), whose rows span 2812 sites, 1349.76 um, the same one-site loss as the release's core. At run r16's cell area that is 791,980 / 1,467,010 = 53.99% (estimate until the derivative is placed).

Die
  1350.24 + 70 + 640 = 2060.24 um wide and 2890 um tall, 5,954,094 um2, 32.16 um narrower than release 1.1. The core is 355 to 1705.24 um by 355 to 2535 um. Height, pad rows, SRAM column, halos, channel widths and the south band are the release's.

Utilization band
  54% +/- 0.5 on this core allows 784,850 to 799,520 um2 of cells, 0.9% either side of run r16's figure. Runs r14 to r16 differed by 0.1% in cell area, but the derivative builds its own tree and repairs on a denser layout, and the plan's own allowance for the tree and repair (15 to 20%) spans more than the band. The specification's limit is a die-area band, which the fixed die meets by construction, so ``check-utilization`` holds the measured figure. Before the first full run, the derivative's cell area after the tree and repair is measured in a placement trial, and the outline is refitted if it would fall outside the band. The final database adds about 1.9% to the cell area after the tree (run r16: 776,986 to 791,980 um2), so the trial's figure is scaled by that much. Trial c78 measured 771,995 um2 after the tree and 787,275 um2 (53.67%) after the global route, which scales to about 53.9% at the end, so the outline was kept (``runs/r17.rst``).

Strips
  The column with its halos is 804.48 um wide, which leaves 545.28 um of strips against the release's 577.44 um. In run r16 the west strip (433.46 um) held 550,725 um2 of cells at 58.4% density, the east strip (143.98 um) 153,883 um2 at 49.1%, and the channels and bands 87,372 um2 at 31.2% (final database, cells split at the column's halo edges). The west strip already holds the denser logic and the wide fan-out of the lookup front end, so the 32 um come mostly out of the east strip: the west strip takes 78% of the strip width, its share of run r16's strip cells (``COLUMN_WEST_SHARE``), which puts both strips at the same density. The macro placement snaps the column to the row sites, so the west strip comes out at 425.78 um against 425.32 um for 78% exactly, and the column stands 16 sites (7.68 um) west of the release's.

  ============ ============= ============== ================== ==================
  Strip        Width, 1.1    Width, compact Density, 1.1       Density, compact
  ============ ============= ============== ================== ==================
  West         433.46 um     425.78 um      58.4%              59.4%
  East         143.98 um     119.50 um      49.1%              59.1%
  ============ ============= ============== ================== ==================

  The densities are run r16's cells over each strip's width and the row height, so the compact column is an estimate. The column's west edge is at x = 790.98 um (798.66 um in release 1.1).

  The column moves 7.68 um west. The lookup path from the west data pads to the hash channels' west mouths is 7.7 um shorter and the path from their east mouths to the east data pads 24.5 um shorter. The east strip keeps its vertical wiring, since its cells' pins stay where the column and the east pads put them. In run r16's global route the east strip used 61% of its Metal4 capacity after the routing reserves and 46% of its Metal3, so at 119.5 um about 73% of Metal4 (estimate from the route guides). The west strip used 50% and 59%.

  The placer does not keep the split. In the trials and in runs r17, r19 and r20 it moved about 29,000 um2 of the east strip's logic into the west strip and the channels (after the tree: west 60.1%, east 46.5%, channels 33.4%). The west strip then packs the read selects of the attach table and the discovery engine, rows of ``a22oi_1``, ``nand4_1`` and ``nor4_1`` gates, tighter than in release 1.1, and run r17's detailed route left its last router markers among them (``runs/r17.rst``, ``runs/r18.rst``). Every detailed route therefore may run 30 passes instead of 10 (``flow/outline.mk``). Run r17's router had stopped at its tenth pass with 99 markers while still converging, and run r19 with 30 passes ended clean at its 20th.

  Two other cures were tried and dropped. A lower placement density relieved the same spots, but at 0.56 (run r18) the placer scattered the hash compare out of the lower channel's west mouth, and setup missed by 1.8 ns after the global route. One free site on both sides of every gate with at least four signal pins and 0.75 signal pins per site (run r20, about 5,500 cells) left 3 markers after 30 passes where run r19 without it left none, so the derivative legalizes without it. On the release outline the mended RTL packs the same gates at the upper hash channel's west mouth (runs r25 and r26), and the release legalizes with that padding (``flow/cell_padding.tcl``).

Pads
  The west and east rows keep their pads at the same heights, and the east row moves 32.16 um west with the die edge. The north and south rows stay centred on the die with ``spi_sck`` and ``core_clk`` in the middle, so every pad on them moves 16 um west (``core_clk`` from x = 1006 to 990 um, pad sites on a 1 um grid). The pad map of the derivative gives the new centres.

Power grid
  The core ring follows the core edge. The TopMetal1 stripes (vertical) keep their 75.6 um pitch and positions, and the TopMetal2 stripes (horizontal, 31 of each supply) do not change, since the height does not. Counted in the floorplan databases, the release has 18 VDD and 19 VSS TopMetal1 stripes inside the ring, and the derivative 18 VDD and 18 VSS: its last VDD stripe (x = 1690.7 um) lies 14 um inside the core's east edge, and the release's last VSS stripe (x = 1728.5 um) falls outside the narrower core, where the ring at x = 1709.5 um takes its place. The SRAM straps belong to the macros' own grid, but their Metal5 straps join the TopMetal1 stripes that cross the macro, and with the column 7.68 um further west the VSS stripe at x = 1577.3 um now lies over the east halo. Each macro's VSS straps therefore meet 10 VSS stripes instead of 11, and its VDD straps 10 VDD stripes as before. Run r16's static drop was 0.073% against 3%, so one stripe in eleven does not matter to it. Sign-off's grid and IR checks and ``check-current`` judge the derivative's own grid.

Clock trunk
  The root buffer stands above the ``core_clk`` pad at x = 1030 um, and the strip trunks run midway between the core edge and the macros' edge, at x = 573 um in the west (577 um in the release) and x = 1640 um in the east (1660 um). From the root the band runs 457 um to the west foot and 610 um to the east foot, against 469 um and 614 um in the release, and the pad to each foot is about 16 um shorter, with the two sides still within 1 um of each other. Channel taps are fed from 24 um outside the macros' edge, as in the release. Run r19 measured 3.145 ns of insertion on the rising edge (release 1.1: 2.945 ns) and 3.641 ns at the falling-edge scan lockup latch behind the SMP buffer's clock gate at the north edge, over the specification's 3.5 ns (release 1.1: 3.357 ns).

  The derivative's ECO therefore gives each falling-edge latch whose insertion is over 3.35 ns an ``sg13g2_buf_8`` of its own on its clock gate's output, which skips the gated tree's four buffer levels. The gates are ``sg13g2_slgcp_1``, too small to drive the latch's wire themselves. The latches stand 780 to 910 um from their gates, and in run r23 the one buffer drove that whole wire: ``scan_lockup_0_2``'s clock pin saw 294 ps of slew at the typical corner against the 150 ps limit. More ``sg13g2_buf_8`` repeaters therefore follow on the straight line from the gate to the latch, one for every 300 um of Manhattan distance (three buffers for 783 um), so that each drives a short wire of its own. In run r24 the latches' clock pins read 29 and 42 ps at the typical corner, and ``scan_lockup_3_13`` came to 3.452 ns, since the ECO's incremental route took the first nets of each path round the core's west edge. The latch then opens earlier (by 0.66 ns in the trial recorded with run r22), which only shortens the hold of the register after it, and the ECO's hold repair sees that path in functional mode. In shift mode the latch still launches half a scan period before the next register captures.


Power grid
----------

- The core ring runs on TopMetal1 and TopMetal2 and joins the four core supply pairs, one on each side.
- TopMetal1 and TopMetal2 stripes cross the core, and the standard cells take their supply from Metal1 rails.
- Each SRAM gets Metal5 straps down to its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). The straps take at most one Metal5 track in ten over a macro, which leaves Metal5 for the signals that cross the column.
- The static drop is held to 3% on each rail at the power of the sustained run, fed from the pads. The chip is one level, so the whole 3% is ours.
- The grid and the pad connections stay within the DC current limits of the technology LEF.

The stripe pitch is chosen from the first IR run and recorded with it.

Clock tree
----------

The core tree is built from a planned trunk. The ``core_clk`` pad sits in the middle of the south side and drives a root buffer in the south band, the trunk runs along the band to both strips, and branches enter the channels from their mouths. Insertion delay from the pad must be 3.5 ns or less at the slow corner.

The trunk (flow/clock_trunk.tcl) is placed before the tree builder runs. A root buffer stands in the south band above the pad, a foot buffer at the bottom of each strip drives a buffer at mid-height and one for each half, and these feed four register taps up each strip and a tap in the middle of every channel with 32 sinks or more, through a buffer at its mouth. Clock gates, the divider and the test muxes are driven from the middle of the strips in groups of at most 8, so that their own trees start early. Trunk buffers are sg13g2_buf_16 and fixed on their rows; the tree builder buffers only the nets below the taps, with sg13g2_buf_8 and clusters of 8. The tree builder left alone put its root buffer at the middle of the sinks, and the pad then drove 1,340 um of wire (0.7 ns), which made most of the 3.68 ns of run r10. In the trials of run r11 the insertion delay came to 3.34 ns with placement parasitics; the latest pins are the scan lockup latches on the falling edge, because the pad's falling output is 0.58 ns slower than its rising one.

The SRAM clock pins are tapped about 0.7 ns ahead of the registers beside them.

- Hold: an SRAM data input needs about 1.0 ns of hold after its clock, while a flop changes its output 0.43 ns after its clock. With balanced clocks every written input would miss hold by about 0.6 ns at the slow corner. Tapping the macro clock 0.7 ns early turns this into about +0.13 ns, or +0.08 ns after the 50 ps hold uncertainty (estimate), without hold buffers on the data, mask, address and control inputs of all nine macros.
- Read path: the macro gives its data 6.55 ns after its clock at channel loads, 6.9 ns with OCV. Clocked 0.7 ns early, the data reaches the capture register 6.2 ns after that register's clock, which leaves 8.51 - 0.256 - 6.2 = 2.05 ns before the register's setup and the wire, about 1.7 ns after them (estimate).
- The inputs of the macros lose the same 0.7 ns. S1 needs about 2 ns of its period, so this is affordable.

``link_clk`` reaches only the west input registers, the assembly register and the FIFO storage, so its tree stays small for the 1.0 ns minimum input delay. The divider, ``dec_clk_q`` and the east output registers are placed together beside the east pads. The SPI clock drives only the shift register and bit counter at the north pads.

Port timing
-----------

East bus
~~~~~~~~

The east outputs carry an output delay of 7.5 ns max and -1.5 ns min against ``east_clk`` at its pad, into 10 pF. For a data edge this is a window from 1.5 ns to 17.02 - 7.5 = 9.52 ns after the ``east_clk`` edge.

- A launch on the forwarded edge puts the data edge near 0 ns and breaks the 1.5 ns hold.
- A launch on the opposite edge, at 8.51 ns, leaves 1.0 ns to 9.52 ns, and the pad derates at 10 pF use that up.
- A launch on ``dec_clk_q``, a quarter period (4.255 ns) after the forwarded edge, leaves 9.52 - 4.255 = 5.3 ns on the setup side and 4.255 - 1.5 = 2.75 ns on the hold side, and needs no timing exception.

The data pads and ``east_clk`` use one pad type (IOPadOut30mA), and the divider and the output registers are placed together, so the clock-to-pad paths match and their delays cancel to first order. Sign-off checks the skew at the output registers.

West bus
~~~~~~~~

The west inputs carry an input delay of 4.5 ns max and 1.0 ns min against ``west_clk`` at its pad, captured on the next rising edge, 10 ns later.

- Setup: data is at the pad by 4.5 ns, which leaves 10 - 4.5 - 0.3 = 5.2 ns for the input pad, the wire to the input registers and FIFO storage, and the register setup, plus whatever the link tree adds.
- Hold: data can change 1.0 ns after the launching edge at the pad. Clock and data enter through the same pad type (IOPadIn), so the link tree beyond the clock pad must stay within about 1.0 ns less the 50 ps hold uncertainty and the register hold time, plus the data wire.
- The last beat goes straight from its input pad into the FIFO storage, whose clock comes through clock gates. Those registers sit at the west data pads, and their added insertion delay is taken from the hold margin above.

Verification
------------

The self-checking top-level testbench is written from this specification and the interface note, independently of the RTL. It checks every decision and, after each walk, the route tables and hash ways read over SPI, against a reference model of the lookup, the walk and the sweep. Neighbour models stand in for the link layer and the connection manager, with a topology of expanders and drives on both wide ports. The bench has twelve runs, and all of them pass on the RTL of commit e6a3888.

============= ===================================================================================
Run           Main cases
============= ===================================================================================
workload      one OPEN every five link cycles with SPI reads and two walks beside them
discovery     second-level expander, drives moved, replaced and removed, phy events as walk starts
broadcast     BROADCASTs during a walk, core reset between walks
resets        each reset alone and all together in mid-traffic, at offsets across an OPEN
capture       capture mode (``test_mode`` high from reset): OPENs at full rate, phy changes, a chip reset in traffic
registers     reset values, access types, interrupt causes, table reads during inserts, BIST
hash          about 485 addresses and one full set of four ways with a refused fifth
smp           short, long, error, late and stale responses, timeouts, failed function results, every slot unanswered
lookups       header corners, own address, subtractive phy, NAA nibble, 64-bit compare, malformed messages
stress        one-beat messages back to back over a sweep, inserts under full-rate lookups and SPI reads
exchange      the SMP walk model's counterexamples: late answer, two quick restarts, drive moved in a walk
fill          OPENs at full rate across the zero fill after chip and core resets
============= ===================================================================================

- The workload run prints ``FIGURE lookup_link_cycles`` (target 5.0) and ``FIGURE latency_core_cycles`` (target 13). Its activity gives the power for the IR analysis.
- ``make model`` runs the two Murphi models with rumur outside CI, and six counterexample runs. Each of those turns one design choice off and passes only when rumur finds an error, which shows that the choice is needed. Every counterexample is also a bench case, except that the bench does not step a lookup through each offset from an insert's read (Cardamom-ERT design review, case R14).
- Sign-off is the installed ``signoff`` command on the single level ``cardamom``, configured in ``signoff/`` with the specification's limits. CI runs the lock, design, bench, coverage and mutants checks and the early check. Our own scripts cover the scan shift simulation through all four chains, a four-state reset simulation of the RTL as written and as elaborated, pad-to-pad latency, utilization, core clock insertion delay and current density. The port skews of the east and west buses are judged by sign-off's clock checks.

Models
~~~~~~

Both models report no error. The SMP walk reaches 7,161,306 states in under 4 minutes, the hash pipeline 89,604 states in about a second.

============================================ ======================================================= ========
Counterexample run                           Design choice turned off                                Case
============================================ ======================================================= ========
smp_walk QUARANTINE_AFTER_TIMEOUT            quarantine of a timed-out slot                          C3
smp_walk RESTART_QUARANTINE_FROM_REQUEST     quarantine to twice ``SMP_TIMEOUT`` from the request    M1
smp_walk INSERT_WHEN_FOUND                   insert of a device whose route entry is found           M2
smp_walk RESEND_FAILED_RESULT                failed function result counted as no answer             M3
hash_pipeline PENDING_HOLD                   pending record kept through the cycle after the write   R14
hash_pipeline FILL_GATE_AT_READ              fill gate sampled with the read in S1                   M4
============================================ ======================================================= ========

The case column refers to Cardamom-ERT design review. The SMP walk model has 2 slots, two wide ports with one expander each and one phy per expander, two drives, a timer step of one ``SMP_TIMEOUT``, one resend, two topology changes, one extra BROADCAST and at most one failed function result. It was cut to this size because two phys on the first expander and two resends ran past 10 minutes. It leaves out:

- the route-index shift of design review case R5, second-level expanders, the expander list and the own-address filter,
- the second resend, timers finer than ``SMP_TIMEOUT``, and responses longer than 2 chunks,
- the east queue between a request's acceptance and its last beat,
- a core reset, phy events and ``CONTROL.walk_start`` as walk starts (a core reset is taken to act as a restart),
- lookups during the walk, a full route table, hash refusal and multi-cycle table passes,
- liveness, because rumur's liveness check did not finish in the time limit. Only deadlock is checked, and every environment budget is finite.

The hash pipeline model has 2 ways, 2 sets, 2 addresses and 2 ports, so an insert is never refused. It leaves out SPI table reads, the direct compare and the merge, and it fills only the last two sets.

Figures
~~~~~~~

============================== ========================= ===============================================
Figure                         Target                    Measured (run)
============================== ========================= ===============================================
Lookup rate                    5.0 link cycles           5.000 (workload run)
Latency, RTL                   13 core cycles            11.17 (workload run)
Latency, pad to pad            13 core cycles            12.02 (r10, extracted, slow corner)
Utilization                    54%                       55.2% after the tree and repair (r10, fixed outline)
Worst setup slack              0 ns                      -5.06 ns, extracted, slow corner (r10)
Core clock insertion delay     3.5 ns                    3.68 ns extracted (r10)
Static IR drop                 3% per rail               0.16% VDD, 0.18% VSS (r10)
============================== ========================= ===============================================

The bench figures are from the RTL of commit e6a3888, which run r09 repeated unchanged on the frozen RTL, and the sign-off's bench gave the same figures on commit 47bf13e, the one RTL change after freeze (the hash BIST compare registered per pair of ways). Run r09 was built from a clean checkout on the planned outline (core 1415 um wide). It routes with 518 detailed-route violations left at the west mouth of the upper hash channel, and its worst setup path is the hash BIST compare, whose cone joins both hash channels. Run r10, on the fixed outline with 84 um hash channels, had 627 global-route overflow, 315 router violations after its first detailed route and 692 after the antenna round that followed; sign-off counted 377, and its worst setup path moved to the regfile's read path from the route store. Its record gives the rest.
