r03: first clock tree, on r02's placement
=========================================

ORFS clock tree synthesis and the post-tree timing repair (``flow/post_cts.tcl``: the SDC read again with the tree built, repair, legalization) on the placed database of r02, with the flow of commit b68b407. The SRAM clock pins were left on the tree as the builder made it: the planned early tap is not built yet. Eight threads; the stage took 3 minutes.

.. code-block:: text

   [INFO RSZ-0094] Found 96 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 2624 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 860 hold buffers.

   Clock core_clk
      3.68 source latency u_core.u_hash_bank.gen_way[0].access_address[3]$_DFF_P_/CLK ^
     -2.04 target latency u_core.u_hash_bank.gen_way[0].u_ram.u_macro/A_CLK ^
      1.83 setup skew

   wns max -2.14
   tns max -92.38
   core_clk period_min = 10.65 fmax = 93.89

Diagnosis
---------

- The tree builder put the SRAM clock pins and the clock gates on their own early branch (about 2.0 ns from the pad) and the registers on a later one (3.5 to 3.7 ns). The 1.6 to 1.8 ns between them is far more than the 0.7 ns that the SRAM inputs' hold asks for, and it costs every path into an SRAM or into a clock gate's enable the same amount of setup: the worst path (-2.14 ns) ends on the enable of an SMP buffer word's clock gate.
- The register tree's insertion delay, 3.68 ns from the pad at the slow corner, is over the specification's 3.5 ns.
- In a session of our own that reads the flow's SDC after the tree, the worst setup endpoints are ``scan_en`` into the scan-enable pins (-3.9 ns, 2,200 endpoints): the flow's SDC leaves ``scan_en`` free with a zero input delay on ``core_clk``, so that shift paths get hold repair, and after the tree the budget counts from the mean clock arrival. Those paths belong to shift mode at 40 ns and need their own budget in the flow's SDC.
- Hold at the fast corner after repair: -0.22 ns, on paths into the hash and route-store macros' data and address pins, 104 endpoints, and -0.13 ns into the expander list.

What follows
------------

Build the planned tree: a trunk from the south pad, the registers of each channel and their clock gates balanced, and the SRAM clock pins tapped about 0.7 ns ahead, with the clock gates placed at their registers; give ``scan_en`` a shift-mode budget in the flow SDC. Not run: routing and everything after it.
