r08: first full pass to a finished GDS and the first full sign-off run
======================================================================

Every stage from synthesis on the RTL of commit bfe1cf0 (its netlist is the same as r05's, bit for bit) with the flow of commit a976f09: channel fences grown over the read logic that is fed mainly from one channel, Metal2 and Metal4 closed over the macros, the SRAM clock taps, a tree buffer every 200 um, Metal3 reserve 0.3 at global route, then ORFS's finish, the seal ring and fill (``make gds-final``) and ``signoff run signoff/cardamom.toml`` in both modes at all three corners. Placement and the tree ran on eight threads, the detailed route on fourteen.

.. image:: r08/layout.png
   :width: 300

.. image:: r08/congestion.png
   :width: 600

The congestion map is the global route's final report: horizontal overflow on the left, vertical on the right.

Cause
-----

Global routing ended with 18,581 overflow (9,866 with ten passes and the clock wires' double spacing kept, before their rules were taken off). Nearly half is vertical over the two hash macros that lie between the two hash channels, and a quarter in the west strip beside them:

.. code-block:: text

   region                            H overflow  V overflow  share
   over macros                             1342        6493  47.3%
   west strip                                 1        4579  27.6%
   pad ring                                 452        2076  15.3%
   east strip                                 0        1169   7.1%

About 750 nets have pins in two channels: the hash index, key and write data that reach both hash pairs, the route-store write data and address shared by both route-store pairs, and the BIST controls. Only Metal5 crosses a macro, and it runs east to west, so each of those nets must leave its channel sideways and climb in a strip. The global router does not find those detours in its passes and leaves the nets over the macros, and the west strip at the height of the hash channels, where the lookup front end sits, has no room for them. A trial that gave each such net a buffer at the mouth of every channel it reaches (913 buffers) made the overflow worse (11,748 against 9,866 at ten passes), since it packed the mouths.

The detailed router was stopped after five passes with 11,222 violations (48,416 after the first). The long detours it made are what fails setup: the worst path drives 0.9 pF from a two-strength buffer into an XNOR with a 3.4 ns slew. No repair ran after routing.

Figures
-------

Sign-off, both modes, all three corners (``signoff run signoff/cardamom.toml``, with the open items of commit 605d110 not yet listed):

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 426 nets break an antenna rule
   FAIL  electrical   1 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1707 pins over
           fail capacitance/func/slow_1p08V_125C: 438 pins over
   FAIL  slack        26 of 36 items passed
           fail setup/func/slow_1p08V_125C: -7.7136 ns (at least 0), 590 of 15227 endpoints miss
           fail hold/func/slow_1p08V_125C: -0.31834 ns (at least 0), 28 of 15120 endpoints miss
   FAIL  clocks       10 of 13 items passed
           fail port_skew/func/slow_1p08V_125C/link_clk: 0.65352 ns (at most 0.5)
   FAIL  exceptions   2 of 3 items passed
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=capture,seed=13: fails from seed1, seed2, seed3, ones
   FAIL  routing      2 of 16 items passed
   FAIL  lvs          25 of 26 items passed
           fail shorts: 23 shorts
   PASS  lock design size structure placement bench crossings equiv parasitics grid corners
         coverage macros sdc constrained power ir rtl mutants

.. code-block:: text

   FAIL  drc          3 of 14 items passed, 2834 s
           fail rule/M2.b: 38 ...   fail rule/M4.b: 42 ...   fail rule/M5.b: 78 ...   fail rule/V4.b: 31
           fail rule/M2.j: 1 of 'Min. global Metal2 density [%]: 35.00.'
           fail rule/M2Fil.h: 9 windows of 800 x 800 um below 25%
   SIGNOFF FAIL cardamom (not signed off): 20 passed; failed: gatesim, routing, antenna, drc, lvs, slack,
           clocks, electrical, exceptions, record; not applicable: frozen, rebuilt, levels, faults

The verdict is FAIL because the open items were listed only after the run. With them listed, every failing check but ``exceptions`` (since passed) and ``record`` is on the pending list; ``record`` needs a first ``--record`` run, which waits for a layout that routes. The fill passed density on a placed preview but leaves Metal2 short on the routed GDS (global 35% not met, nine windows under 25%), so the fill step needs its Metal2 pattern denser. Power is 76.6 mW in the workload.

=============================================== ==================== ====================
Figure                                          r07 (tree, placed)   r08 (routed)
=============================================== ==================== ====================
Global-route overflow                                                18,581
Router violations after the last pass                                11,222
Worst setup, slow corner (ns)                   -0.06 (core_clk)     -7.71
Worst hold, functional and shift (ns)                                -0.32 and -0.43
Static IR drop, VDD and VSS                                          0.21% and 0.16%
Core clock insertion, latest register (ns)      3.53 (200 um trial)  4.50 extracted
Utilization of the free core area                                    51.0%
Pad-to-pad latency (core cycles)                                     12.01
Grid current against the DC limit                                    0.31
=============================================== ==================== ====================

The exceptions miss was the SPI-to-link bound, which matches no path; with it removed the check passes (3 of 3, a separate ``--only exceptions`` run). The capture run fails at gate level from random and all-ones starts, while it passes on the RTL: an open item, not yet explained. The own checks on the routed database: ``check-reset-x`` passes, ``check-scan`` shifts chains 1 to 3 at their lengths and chain 0 two clocks long (an open item), ``check-utilization`` 51.0%, ``check-insertion`` 4.50 ns, ``check-current`` 0.31 of the limit, ``check-latency`` 12.01 cycles.

Fix for the next run
--------------------

- Give the column vertical room at the hash group: either a channel between hash pairs wide enough for the shared nets to turn in the halo rows, or duplicated index, key and write-data registers per pair (an RTL change with its own test) so that each pair's nets start at its own mouth.
- Spread the west strip's lookup front end along the strip, away from the hash channels' west mouths.
- Repair on routed parasitics as a scripted ECO stage once the overflow is gone, and route antennas again with repair.

After this run the flow's bound on ``scan_en`` came back (commit after 605d110): with no input delay at all, its 6,810 scan-enable pins were unconstrained endpoints, which the landing test's constraint check rejects (``CI FAIL: unconstrained endpoint``). The bound is one scan period, so it does not drive repair. r08 itself was built without it.

Not run or not judged in this run: the antenna repair (the incremental route after the first diodes did not end in 17 minutes, so it was left out), the router's later passes, and repair after routing.
