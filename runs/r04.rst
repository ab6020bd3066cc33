r04: placement of the landed RTL and flow
=========================================

The RTL and flow of commit b68b407 (the flow settings of r02, and the BIST strobe and expected bit registered beside each bank since 597e7ca) from synthesis through placement and the repair after detailed placement, with ``make place FLOW_VARIANT=r04`` on eight threads. This is the placement that the trial netlist's target is judged on.

.. image:: r04/layout.png
   :width: 300

Figures
-------

==================================== ================ ================
                                     r02              r04
==================================== ================ ================
Synthesized cells                    24,605           25,498
Placed standard cells                32,502           33,444
Standard-cell area                   0.703 mm2        0.709 mm2
Utilization of the free core area    43.7%            44.1%
Worst setup, slow corner (ns)        -0.64            -0.59
Total negative slack (ns)            -2.9             -4.07
Worst hold, ideal clocks (ns)                         -0.68
Global-route overflow                33,831           30,442
==================================== ================ ================

Worst endpoints after repair, ideal clocks:

.. code-block:: text

   -0.59  u_core.u_east_tx.east_data[1] -> east_data[1] (output port clocked by east_clk)
   -0.47  scan_lockup_1_5 (latch clocked by link_clk) -> u_core.u_spi_slave.shift[1]
   -0.02  u_core.u_hash_bank.captured[3][49] -> u_core.u_hash_bank.table_port[0]
   -0.68  hold: u_core.u_expander_list.ram_din[15] -> u_core.u_expander_list.u_ram.u_macro

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          176664         99478           56.31%             1 /  4 / 3682
   Metal3          319013        149062           46.73%             7 /  1 / 2589
   Metal4          440342        220164           50.00%             1 /  7 / 23342
   Metal5          537913        114318           21.25%             7 /  1 / 829
   Total          1473932        583022           39.56%            16 / 13 / 30442

The floorplan check passes on this database but for utilization (44.1% against 54%, listed as open). The four chains hold 1,689, 1,684, 1,686 and 1,684 registers.

Reading
-------

- Every ``core_clk`` path is within 0.02 ns of its period, so the placed design meets the trial's bound of 5% of the period on the core clock. The BIST compare path of r02 is gone.
- The east outputs (-0.59 ns) are timed with ideal clocks, in which the forwarded ``east_clk`` leaves out its own pad's delay (about 5.5 ns into 10 pF), while the data carries its pad's. They are judged after the tree, against the forwarded clock at its pad.
- The scan lockup latch paths are shift-mode paths timed in the functional SDC of the flow, which leaves ``scan_en`` free; they need the shift budget.
- Hold at the SRAM data inputs is the case that the planned early SRAM clock tap is meant for.
- The overflow is still vertical over the SRAMs, as in r02, and the run does not route.

Not run: clock tree, routing, power, IR drop, DRC and LVS on this database.
