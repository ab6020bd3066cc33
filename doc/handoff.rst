Cardamom-ERT hand-off
=====================

Cardamom-ERT is the route-table engine of a SAS drive-shelf expander, one flat chip in IHP SG13G2 with a 67-pad ring in a 68-lead QFN. It answers every OPEN from the link-layer device on the west bus with a one-beat decision on the east bus, and keeps its route tables by walking the attached expanders with SMP requests. These notes are for the teams that take the chip on: packaging, board design and test. The behaviour at the pins is specified in Cardamom-ERT interface, and the design in Cardamom-ERT specification. We do not repeat either here.

**The design is not signed off.** These notes go with release 1.2, the layout of run r29 (``make signoff`` of commit 1a9cca7, with its routed ECO, GDS, sign-off and own checks at commit d8162e1, recorded in ``runs/r29.rst``). It carries the mended RTL (Cardamom-ERT design review, rows B4 to B11). Every measured figure in these notes is in the table under Figures of run r29. Release 2.0, the derivative ``cardamom_compact`` on a narrower die, has notes of its own (Cardamom-ERT compact hand-off) and is a layout of the RTL before the mends.

What is delivered
-----------------

================================ ====================================================== ===========================
Item                             Where                                                  Committed
================================ ====================================================== ===========================
GDS with seal ring and fill      ``build/gds/eco/6_final_filled.gds``                   no, checksum in the manifest
Pad map and pad table            Cardamom-ERT pad map                                   yes
Board timing per interface       Cardamom-ERT board timing                              yes
Pad-to-pad latency               ``make check-latency``, in Cardamom-ERT board timing   yes
LEF abstract of the chip         ``views/cardamom_chip.lef``                            yes, generated
Liberty timing model per corner  ``views/cardamom_chip_CORNER.lib``                     yes, generated
SDC of each mode                 ``views/func.sdc``, ``views/shift.sdc``                yes, generated
SDC of the timing models         ``views/func_model.sdc``                               yes, generated
Netlist, with and without supply ``build/views/netlist/``                               no
SPEF per corner, gzip            ``build/views/spef/``                                  no
Sign-off summary                 ``build/views/summary.txt``                            no
Manifest                         ``views/MANIFEST``                                     yes, generated
================================ ====================================================== ===========================

The three corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, each with the pad Liberty of the same corner (IO supply 3.0, 3.3 and 3.6 V). The manifest gives every view's size, sha256 and the command that wrote it, the GDS included. Netlists, SPEF and the GDS are not committed. They are rebuilt from the checkout as below.

Rebuilding from a clean checkout
--------------------------------

The tools are those listed in the README. Three make targets rebuild everything:

#. ``make signoff THREADS=8`` runs the flow to the routed database, the routed ECO on its extracted parasitics (flow variant ``eco``), finishes the GDS (``make gds-final FLOW_VARIANT=eco``), runs ``signoff run signoff/cardamom.toml`` and then the project's own checks into ``build/own_checks.log``. It took about 3 hours on eight threads in run r29, counted without the two ECO runs that were stopped for fixes to the ECO script.
#. ``make views`` writes the hand-off views into ``build/views`` from that run: the final database, sign-off's netlist, extraction and report, and the GDS. It stops when an input is missing, when sign-off's report records a different checksum for the database, the GDS or an SDC than the files now have, and when its netlists differ from the ones that sign-off wrote. ``make views-commit`` copies the committed part into ``views/``.
#. ``make board-timing-doc BOARD_TIMING_RUN=rNN`` writes the board timing tables from sign-off's flat netlist and extraction.

The Liberty models are written one corner per session with only that corner's Liberty loaded, since a session with several corners gives every model the slow clock-to-output. They are written from the functional SDC without its ``set_driving_cell``, because the timing model would otherwise count that driver into every input arc and the board brings its own.

Sign-off verdict
----------------

Run r29 ended ``SIGNOFF OPEN``: 27 checks pass, among them setup and hold in both modes at every corner; DRC, LVS, antenna and the electrical limits are clean and the detailed route ends with no violation. The one open check, routing, fails only on the item of the 'tool:' row below. Only ``SIGNOFF PASS`` is a sign-off. ``make signoff`` itself exits non-zero, because sign-off is not ``PASS`` and one own check (utilization) misses. The open items of ``signoff/pending`` are:

================================ ==========================================================================================
Key                              What is open and why
================================ ==========================================================================================
``cardamom:routing:top_layer``   Fault of the sign-off command: it counts the bond-pad ports of the 47 signal pad nets on TopMetal2 as routing above Metal5. ``check-signal-layers`` stands in and passes.
``floorplan_utilization``        Utilization below the specification's 54% band on the fixed outline: the planned clock trunk needs smaller tree buffers than the builder's tree that set the outline.
================================ ==========================================================================================

Operation
---------

Functional mode
~~~~~~~~~~~~~~~

``test_mode`` and ``scan_en`` are tied low on the board. The clocks are:

============== ================ ==================================================================
Pin            Frequency        Notes
============== ================ ==================================================================
``core_clk``   117.5 MHz        south pad, every core register and SRAM
``west_clk``   100 MHz          from the link-layer device with the west bus, asynchronous
``spi_sck``    10 MHz at most   from the host, only inside a frame, asynchronous
``east_clk``   58.75 MHz        output, ``core_clk`` divided by 2, forwarded with the east bus
============== ================ ==================================================================

The port budgets and the board's load are the specification's (Cardamom-ERT specification, section Port timing). The board timing tables give the measured windows at each pad, and the pad map gives the lead of every pin and the bit order of both buses.

Power-up and resets
~~~~~~~~~~~~~~~~~~~

The specification sets no order between the core (1.2 V) and IO (3.3 V) supplies, and none was analysed. After the supplies are up:

#. Run ``core_clk`` and ``west_clk``, and hold ``rst_n`` low for at least 200 ns. Both clocks must run during the reset, since its release passes through synchronizers in both domains.
#. Release ``rst_n``. The core leaves reset within a few core cycles, and the zero fill of all nine SRAMs follows (about 520 core cycles, ``STATUS.fill_done``).
#. Program ``OWN_ADDR_HI``, ``OWN_ADDR_LO``, ``SUBTRACTIVE``, ``SMP_TIMEOUT`` and ``IRQ_ENABLE`` over SPI.
#. When ``STATUS.west_ready`` is 1, the link-layer device sends the phy event of every phy. A walk starts after the fill.

The register-bit resets, their minimum lengths and what each one clears are in Cardamom-ERT interface, section Resets.

Scan shift
~~~~~~~~~~

Four chains run from ``west_data[k]`` to ``east_data[k]`` (k = 0 to 3). To shift, hold ``test_mode`` and ``scan_en`` high and ``rst_n`` high, and clock ``core_clk`` at up to 25 MHz. In test mode every domain's reset comes straight from ``rst_n``, so a low ``rst_n`` clears the chains. ``spi_csn`` is held high and ``west_clk`` and ``spi_sck`` are not used. The scan shift check drives the inputs and samples the outputs at the falling edge of ``core_clk``, half a period from the shift edge. With ``test_mode`` high and ``scan_en`` low (capture) every register runs on ``core_clk``.

Each chain takes a quarter of the registers of every clock domain. The domains follow each other from west to east with a lockup latch at each change, the registers of a domain run in 40 um bands that turn at each end, and every chain ends on the east output register behind its ``east_data`` pin. The register order is the one in the final netlist, traced by ``make check-scan``. No scan DEF or STIL file is written.

To leave test mode, bring ``scan_en`` and ``test_mode`` low and apply a chip reset as at power-up. The register state after a shift is arbitrary.

SRAM BIST over SPI
~~~~~~~~~~~~~~~~~~

BIST runs March C- over all nine SRAMs while the core is held in reset (Cardamom-ERT interface, section BIST):

#. Write ``CONTROL`` = 0x1 (``core_reset``) and wait for ``STATUS.core_in_reset``.
#. Write ``CONTROL`` = 0x5 (``core_reset`` and ``bist_start``). The march takes about 10,000 core cycles (85 us).
#. Poll ``STATUS`` until ``bist_done`` (bit 3) is 1, or enable ``IRQ_ENABLE.bist_done`` and wait for ``irq``. ``bist_fail`` (bit 4) is the result.
#. Write ``CONTROL`` = 0x0. The tables are empty after the zero fill that follows BIST, and a walk starts.

SPI frames are mode 0, most significant bit first, with a command byte (bit 7 set for a read) and 32 data bits. A read frame has 8 dummy clocks before its data (Cardamom-ERT interface, section Registers).

Figures of run r29
------------------

================================================ ====================== ==================================================
Figure                                           Specification          Run r29
================================================ ====================== ==================================================
Lookup rate, sustained run                       5.0 link cycles        5.000
Latency, pad to pad (RTL figure)                 13 core cycles         12.02, 102.31 ns (11.17)
Setup, slow corner, extracted                    0 ns                   +0.121 ns (typical +3.21 ns)
Recovery, slow corner, extracted                 0 ns                   +2.87 ns
Hold, both modes, every corner                   0 ns                   +0.021 ns
Pins over the slew and capacitance limits        none                   none at any corner                 
Clock pins over 150 ps, typical                  none                   0 (worst 113 ps)
Router violations                                none                   0
DRC                                              clean                  clean
LVS                                              clean                  clean
Antenna                                          clean                  clean
Global-route overflow                            none                   0
Utilization of the free core area                54%                    51.72%
Core clock insertion delay                       3.5 ns                 3.171 ns
Power in the sustained run                       (not bounded)          65.55 mW
Static IR drop, VDD and VSS                      3% per rail            0.070% and 0.120%
Grid and pad current density                     technology LEF limit   0.141 of the limit
Scan chain lengths (chains 0 to 3)               within 2%              1696, 1694, 1696, 1694
================================================ ====================== ==================================================

The IR drop is sign-off's static analysis at the power of the sustained run, fed from the pads. The current density is ``check-current`` on sign-off's current files. ``make views`` writes the same figures of the release run into ``build/views/summary.txt``.

Known limits
------------

- Setup at the slow corner is met by 0.121 ns and hold at the fast corner by 0.021 ns, on sign-off's extraction with its OCV and uncertainty; there is little margin beyond them.
- The Liberty models have no timing arcs for the east bus (``east_clk``, ``east_data``, ``east_valid``, ``east_last``). OpenSTA's model writer makes clock-to-output arcs only from clocks defined on a port, and the east bus is launched by ``dec_clk_q``, defined on a buffer inside the chip. Board timing of the east bus is therefore taken from the board timing tables only.
- The LEF abstract has pins on the bond pads of the signal pads only. The supply pads are not ports of the layout, and their positions are in the pad map.
- No scan DEF or STIL file is written, and simultaneous switching on the east row's IOVss placement was not analysed.

Later changes: the routed ECO
-----------------------------

The routed ECO is a stage of ``make signoff``. ``flow/eco.tcl`` reads the routed database of the base variant, extracts parasitics and reads them at each corner with sign-off's corner capacitance, sizes drivers over their slew and capacitance limits and the cells of failing setup paths on that extraction, puts a buffer beside each driver of no larger size whose stage on a path within 0.1 ns of failing takes over 0.5 ns, then buffers what sizing could not mend, repairs hold, and repairs the clock pin slew behind the link clock's delay cells. It legalizes only new and resized cells while the rest are locked, removes the wires of every net whose pins changed or moved, and routes them again with an incremental global route, the route stage's guides of the nets their pins were on, and the detailed router, which keeps every other wire in its first passes. A second repair round does the same on the new extraction, antenna rounds follow until the checker counts none (at most six), and then a sizing round and antenna rounds again. Before each detailed route the congested marks that the incremental routes leave on guides are taken off, since the detailed router refuses them and judges every wire itself, and the pin-dense padding is taken off before the antenna rounds, whose diodes are placed without it. The result is the detailed route of the flow variant ``eco``, whose fill, report and GDS stages are ORFS's own. In run r29 it routed 293, 14 and 12 nets again in its repair rounds and took 49 minutes.

A later change is made the same way on the released database, so that make still rebuilds the released layout:

- A timing or electrical fix is a change to the ECO's repair, run again by ``make signoff``.
- A functional change goes in as a patch in ``eco/`` that make applies to a copy of the RTL and tests. A script then copies the changed registers' cones into the routed database, and the change gets its own sign-off configuration with the same limits, a ``[frozen]`` table and its own targets. Neither the patch folder nor such a script exists yet.
- A metal-only change needs spare cells, and the layout has none.
