r05: east output registers at their pads
========================================

The flow of r04 with one change, ``flow/port_registers.tcl`` after global placement, which moves each of the 18 registers that drive an east output pad to the core's east edge level with its pad (commit a75eb79). Synthesis through placement and the repair after detailed placement, six threads, since the landing test ran beside it on eight.

.. image:: r05/layout.png
   :width: 300

.. code-block:: text

   [INFO FLW-0950] 18 east output registers moved beside their pads

==================================== ================ ================
                                     r04              r05
==================================== ================ ================
Placed standard cells                33,444           33,452
Utilization of the free core area    44.1%            44.1%
Worst setup, all paths (ns)          -0.59            -0.47
East outputs (ns)                    -0.59            -0.04
Worst core_clk path (ns)             -0.02            -0.04
Total negative slack (ns)            -4.07            -1.26
Worst hold, ideal clocks (ns)        -0.68            -0.68
Global-route overflow                30,442           30,729
==================================== ================ ================

The worst path left is a shift-mode path timed in the flow's functional SDC, which leaves ``scan_en`` free so that shift paths get hold repair:

.. code-block:: text

   Startpoint: scan_lockup_1_5 (negative level-sensitive latch clocked by link_clk)
   Endpoint: u_core.u_spi_slave.shift[1]$_DFFE_PN0P_/SCD
                   0.00   95.00   95.00   clock link_clk (fall edge)
                                  96.80   data arrival time
                  0.00  100.00  100.00   clock spi_clk (rise edge)
                          -3.00   97.00   clock uncertainty
                                 -0.47   slack (VIOLATED)

In functional mode ``scan_en`` is held low and the path does not exist, and in shift mode every register runs at 40 ns. Every functional path of the placed design is within 0.04 ns of its period, inside the trial's bound of 5% of the period (0.43 ns). The floorplan check passes but for utilization.

Open after this run: the vertical overflow over the SRAMs (30,729), the shift-mode budget of ``scan_en`` in the flow SDC, hold at the SRAM inputs (the planned early clock tap), and the clock tree of r03.
