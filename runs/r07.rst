r07: fences grown over the read logic, first tree with SRAM taps
================================================================

r06 with the fences grown over every gate that takes all its inputs from one channel, and ``scan_en`` given no input delay in the flow (it is held constant in both sign-off modes, so no path from the port itself is ever timed). Then the clock tree stage with the SRAM clock taps (``flow/sram_clock_tap.tcl``) and the repair after the tree. RTL of r05.

==================================== ================ ================
                                     r06              r07
==================================== ================ ================
Worst setup after placement (ns)     -0.36            -0.07
Total negative slack (ns)            -1.26            -0.32
Fenced cells                         1,581            1,854
==================================== ================ ================

After the tree, the flow's report (both corners in one session) gave -1.89 ns on the east outputs and on a clock gate's enable. With the slow corner alone, as sign-off reads it, the east outputs have 2.53 ns of setup and 3.53 ns of hold slack: the forwarded clock's latency had mixed the corners. The worst path left was a scan hop from a lockup latch on ``link_clk`` into the SPI shift register (-1.75 ns). No functional path joins those clocks, so they now get the same crossing bound as the others (commit eb89037).

The SRAM clock taps needed no delay cell on five macros and one each on four: the builder already clocks the macros 0.7 to 0.9 ns ahead of their channel registers.

Two trial trees on this placement measured the core clock insertion delay at the slow corner with placement parasitics (``make check-insertion``):

==================================== ================ ================
Buffer distance                      100 um           200 um
==================================== ================ ================
Latest register (ns)                 3.99             3.53
Mean register (ns)                   3.05             2.75
Earliest register (ns)               2.35             2.12
==================================== ================ ================

A strong root buffer at the pad, which would remove the pad's slow wire to the tree (0.38 ns of wire and 0.36 ns of buffer at a 0.99 ns slew), is skipped by the tree builder as an existing clock buffer (CTS-0105), and the tree below it is then not built at all; it is left out.
