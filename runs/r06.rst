r06: SRAM channel fences
========================

The placement of r05 again, with two changes made ahead of global placement (``flow/channel_regions.tcl``, commit b32f784). Each cell with a pin on an SRAM signal net is fenced into its macro's pin channel by an exclusive region, so that no other logic enters the column, and Metal2 and Metal4 are closed over every macro, which leaves Metal5 as the only layer across them. The fences are lifted after global placement. Synthesis and floorplan are r05's.

.. image:: r06/congestion.png
   :width: 600

.. code-block:: text

   [INFO FLW-0960] 5 channel fences hold 1581 cells; 1223 macro nets reach two channels

==================================== ================ ================
                                     r05              r06
==================================== ================ ================
Worst setup after placement (ns)     -0.47            -0.36
Total negative slack (ns)            -1.26            -1.26
Global-route overflow, 2 passes      30,729           23,804
Overflow over the macros             most             95.5%
==================================== ================ ================

The fences alone did not keep the column clear of cross-channel traffic. The cells left outside them included the read data's first logic, so the hash bank's BIST reduction stood in a strip behind a 6.4 ns read, and repair met it only by long chains of buffers. The overflow that remained is vertical over the macros, where no vertical track is left: the global router cannot find the detours through the strips within its passes. A global route with 30 passes had not finished after 30 minutes and was stopped.
