r20: compact derivative with pin-dense padding and 30 detailed-route passes
===========================================================================

Run r20 is ``make signoff OUTLINE=compact THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 43e8620, pinned to eight cores. Against run r19 it adds the derivative's cell padding: every legalization (detailed placement, the tree's, the global route's repair and the routed ECO) keeps one free site on both sides of each gate with at least four signal pins and at least 0.75 signal pins per site (``flow/cell_padding.tcl``). Eight masters qualify, ``a21oi_1``, ``a221oi_1``, ``a22oi_1``, ``nand3_1``, ``nand4_1``, ``nor3_1``, ``nor4_1`` and ``o21ai_1``, about 5,500 cells. It started at 11:39, beside run r19.

Figures
-------

================================================ ==================== ====================
Item                                             r17 and r19          r20
================================================ ==================== ====================
Detailed placement, mean displacement            3.0 um               3.1 um
West / east strip / channels after the tree      60.1 / 46.5 / 33.4%  60.1 / 46.5 / 33.5%
Setup after the tree's repair                    +0.005 ns            +0.011 ns
Global-route overflow                            0                    0
Setup at the global route, before its repair     -1.776 ns, 17 ends   -0.844 ns, 24 ends
Setup after the global route's repair            -0.894 ns, 1 end     +0.017 ns
Cell area after the global route                 787,276 um2          786,636 um2
Detailed route, passes and markers at its end    20, 0 (r19)          30, 3
Detailed route, time                             1 h 20 min (r19)     1 h 47 min
================================================ ==================== ====================

The strip densities are unchanged, as intended: padding only spaces the pin-dense gates within their rows. The global route's timing came out better than in run r19, though the padding was not meant for it.

Detailed route
--------------

.. code-block:: text

   passes 0-9:    41916 20966 20285 3625 1445 811 510 443 391 329
   passes 10-19:  176 103 71 52 52 52 28 28 21 21
   passes 20-29:  21 5 3 3 3 3 3 3 3 3

The early passes ended lower than run r19's (811 against 1,000 at the sixth), but the route stopped at its 30th pass with three Metal2 shorts at one spot, (564, 1687), between ``net17994`` (a ``buf_1`` to eight gates) and ``u_core.route_phy_addr[264]``, among ``a22oi_1`` gates and inverters of the same read selects. Run r19 reached no markers at its 20th pass without the padding. The routed ECO starts from these three.

.. image:: r20/layout_routed.png
   :width: 300

The picture is the detailed route before the ECO (``compact`` variant).

Routed ECO
----------

The ECO started at 13:48 from the three markers. Its own extracted view before repair read -2.69 ns and hold -0.14 ns (run r19: -7.66 ns, the detoured reset net's recovery, and -0.12 ns). Its routes, with the padding in force for the new and resized cells:

.. code-block:: text

   round 0 (135 cells changed):  10367 4006 3716 2354 1893 1571 1284 817 636 518 322 284 209 158 111
                                 71 22 22 17 12 12 6 4 4 3 3 3 1 1 0
   round 1 (12 cells):           666 132 108 22 0
   antenna round 0 (118 nets):   (running)

The first route took 2 hours 14 minutes and cleared the three markers only at its 30th and last pass; run r19's took 73 minutes. The run was stopped at 16:51 in the ECO's first antenna round, because the work had to land, so it has no sign-off verdict, finished GDS or own check.

Release build at this commit
----------------------------

A fresh clone of commit 43e8620 built the release flow (``make route THREADS=8``, no ``OUTLINE``) beside runs r19 and r20. With the padding off and ten detailed-route passes for the release, its databases after global placement, resizing, detailed placement and the tree have run r16's SHA-1 (``4a3c58ce3fd9``, ``7718f0efe223``, ``590950c4e21b``, ``d69a42130aae``), the global-route database is run r14's byte pattern (``f3cb13f26f0b``), and the detailed route and fill cells are run r16's (``41b72b8eb660``, ``30fe4c7c3ce6``). The routed ECO of the release was not rebuilt; it reads the same hook, in which the padding is off.
