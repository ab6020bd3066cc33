Cardamom-ERT compact pad map
============================

The derivative ``cardamom_compact`` has the pads, pad order, leads, bond pads and supplies of release 1.1, which Cardamom-ERT pad map describes in full, on a die 2060.24 um wide instead of 2092.4 um. Only the pad cell centres change.

- West row: unchanged, x = 230 um, y from 365 to 2525 um.
- East row: x = 1830 um against 1862 um, y unchanged. The row follows the die's east edge, 32.16 um further west, and the 1 um IO site rounds its centre 0.24 um west of 230 um from the edge.
- North and south rows: every pad 16 um further west, because the rows stay centred on ``spi_sck`` and ``core_clk``, which lie on the die's centre line at x = 1030 um (1046 um in the release).

The package, the lead numbers, the unbonded lead 25 and the supply pairs of each pad are the release's. Bond wires on the top and bottom sides are about 16 um shorter or longer than the release's, depending on the side of the centre line, and the east-side wires about 32 um longer toward a package of the same size.

Pad table
---------

The table below is generated. It is printed from the derivative's floorplan database by ``make pad-table OUTLINE=compact`` (flow/checks/pad_table.tcl) into build/compact/checks/pad_map/pad_table.rst and pasted here unchanged. Printed from run r24's final database (release 2.0) by ``make pad-table OUTLINE=compact CHECK_ODB=<its 6_final.odb>``, the table is the same line for line, and ``make check-pad-map OUTLINE=compact`` holds this table to a database (it passed on run r24). The columns are those of the release's pad table.

==== ================= =========================== ====== =================== ===== =========================== =================== ===== ======= =======
Lead Name              Function                    Dir    Cell                Drive IO pair                     Core pair           Side  X (um)  Y (um)
==== ================= =========================== ====== =================== ===== =========================== =================== ===== ======= =======
1    ``west_iovdd_1``  pad supply                  supply sg13g2_IOPadIOVdd   none  west_iovdd_1 west_iovss_1   west_vdd north_vss  west  230.00  2165.00
2    ``west_data[13]`` west beat bit 13            in     sg13g2_IOPadIn      none  west_iovdd_1 west_iovss_0   west_vdd west_vss   west  230.00  2075.00
3    ``west_data[12]`` west beat bit 12            in     sg13g2_IOPadIn      none  west_iovdd_1 west_iovss_0   west_vdd west_vss   west  230.00  1985.00
4    ``west_iovss_0``  pad ground                  supply sg13g2_IOPadIOVss   none  west_iovdd_1 west_iovss_0   west_vdd west_vss   west  230.00  1895.00
5    ``west_data[11]`` west beat bit 11            in     sg13g2_IOPadIn      none  west_iovdd_1 west_iovss_0   west_vdd west_vss   west  230.00  1805.00
6    ``west_data[10]`` west beat bit 10            in     sg13g2_IOPadIn      none  west_iovdd_1 west_iovss_0   west_vdd west_vss   west  230.00  1715.00
7    ``west_data[9]``  west beat bit 9             in     sg13g2_IOPadIn      none  west_iovdd_1 west_iovss_0   west_vdd west_vss   west  230.00  1625.00
8    ``west_data[8]``  west beat bit 8             in     sg13g2_IOPadIn      none  west_iovdd_0 west_iovss_0   west_vdd west_vss   west  230.00  1535.00
9    ``west_clk``      link clock                  in     sg13g2_IOPadIn      none  west_iovdd_0 west_iovss_0   west_vdd west_vss   west  230.00  1445.00
10   ``west_data[7]``  west beat bit 7             in     sg13g2_IOPadIn      none  west_iovdd_0 west_iovss_0   west_vdd west_vss   west  230.00  1355.00
11   ``west_data[6]``  west beat bit 6             in     sg13g2_IOPadIn      none  west_iovdd_0 west_iovss_0   west_vdd west_vss   west  230.00  1265.00
12   ``west_data[5]``  west beat bit 5             in     sg13g2_IOPadIn      none  west_iovdd_0 west_iovss_0   west_vdd west_vss   west  230.00  1175.00
13   ``west_data[4]``  west beat bit 4             in     sg13g2_IOPadIn      none  west_iovdd_0 west_iovss_0   south_vdd west_vss  west  230.00  1085.00
14   ``west_iovdd_0``  pad supply                  supply sg13g2_IOPadIOVdd   none  west_iovdd_0 west_iovss_0   south_vdd west_vss  west  230.00  995.00
15   ``west_data[3]``  west beat bit 3, scan in 3  in     sg13g2_IOPadIn      none  west_iovdd_0 west_iovss_0   south_vdd west_vss  west  230.00  905.00
16   ``west_data[2]``  west beat bit 2, scan in 2  in     sg13g2_IOPadIn      none  west_iovdd_0 west_iovss_0   south_vdd west_vss  west  230.00  815.00
17   ``west_data[1]``  west beat bit 1, scan in 1  in     sg13g2_IOPadIn      none  west_iovdd_0 west_iovss_0   south_vdd west_vss  west  230.00  725.00
18   ``west_data[0]``  west beat bit 0, scan in 0  in     sg13g2_IOPadIn      none  west_iovdd_0 west_iovss_0   south_vdd west_vss  west  230.00  635.00
19   ``west_valid``    west beat valid             in     sg13g2_IOPadIn      none  west_iovdd_0 west_iovss_0   south_vdd west_vss  west  230.00  545.00
20   ``west_last``     west last beat              in     sg13g2_IOPadIn      none  west_iovdd_0 south_iovss_0  south_vdd west_vss  west  230.00  455.00
21   ``west_vss``      core ground                 supply sg13g2_IOPadVss     none  west_iovdd_0 south_iovss_0  south_vdd west_vss  west  230.00  365.00
22   ``south_vdd``     core supply                 supply sg13g2_IOPadVdd     none  south_iovdd_0 south_iovss_0 south_vdd south_vss south 760.00  230.00
23   ``south_iovdd_0`` pad supply                  supply sg13g2_IOPadIOVdd   none  south_iovdd_0 south_iovss_0 south_vdd south_vss south 850.00  230.00
24   ``rst_n``         chip reset                  in     sg13g2_IOPadIn      none  south_iovdd_0 south_iovss_0 south_vdd south_vss south 940.00  230.00
25   NC                not bonded                  none   none                none  none                        none                none  none    none
26   ``core_clk``      core clock and scan clock   in     sg13g2_IOPadIn      none  south_iovdd_0 south_iovss_0 south_vdd south_vss south 1030.00 230.00
27   ``test_mode``     test mode                   in     sg13g2_IOPadIn      none  south_iovdd_0 south_iovss_0 south_vdd south_vss south 1120.00 230.00
28   ``scan_en``       scan enable                 in     sg13g2_IOPadIn      none  south_iovdd_0 south_iovss_0 south_vdd south_vss south 1210.00 230.00
29   ``south_iovss_0`` pad ground                  supply sg13g2_IOPadIOVss   none  south_iovdd_0 south_iovss_0 south_vdd south_vss south 1300.00 230.00
30   ``south_vss``     core ground                 supply sg13g2_IOPadVss     none  south_iovdd_0 south_iovss_0 south_vdd south_vss south 1390.00 230.00
31   ``east_vss``      core ground                 supply sg13g2_IOPadVss     none  east_iovdd_0 south_iovss_0  south_vdd east_vss  east  1830.00 365.00
32   ``east_last``     east last beat              out    sg13g2_IOPadOut30mA 30 mA east_iovdd_0 south_iovss_0  south_vdd east_vss  east  1830.00 455.00
33   ``east_valid``    east beat valid             out    sg13g2_IOPadOut30mA 30 mA east_iovdd_0 south_iovss_0  south_vdd east_vss  east  1830.00 545.00
34   ``east_data[0]``  east beat bit 0, scan out 0 out    sg13g2_IOPadOut30mA 30 mA east_iovdd_0 south_iovss_0  south_vdd east_vss  east  1830.00 635.00
35   ``east_data[1]``  east beat bit 1, scan out 1 out    sg13g2_IOPadOut30mA 30 mA east_iovdd_0 south_iovss_0  south_vdd east_vss  east  1830.00 725.00
36   ``east_data[2]``  east beat bit 2, scan out 2 out    sg13g2_IOPadOut30mA 30 mA east_iovdd_0 east_iovss_0   south_vdd east_vss  east  1830.00 815.00
37   ``east_data[3]``  east beat bit 3, scan out 3 out    sg13g2_IOPadOut30mA 30 mA east_iovdd_0 east_iovss_0   east_vdd east_vss   east  1830.00 905.00
38   ``east_iovdd_0``  pad supply                  supply sg13g2_IOPadIOVdd   none  east_iovdd_0 east_iovss_0   east_vdd east_vss   east  1830.00 995.00
39   ``east_data[4]``  east beat bit 4             out    sg13g2_IOPadOut30mA 30 mA east_iovdd_0 east_iovss_0   east_vdd east_vss   east  1830.00 1085.00
40   ``east_data[5]``  east beat bit 5             out    sg13g2_IOPadOut30mA 30 mA east_iovdd_0 east_iovss_0   east_vdd east_vss   east  1830.00 1175.00
41   ``east_data[6]``  east beat bit 6             out    sg13g2_IOPadOut30mA 30 mA east_iovdd_0 east_iovss_0   east_vdd east_vss   east  1830.00 1265.00
42   ``east_data[7]``  east beat bit 7             out    sg13g2_IOPadOut30mA 30 mA east_iovdd_0 east_iovss_0   east_vdd east_vss   east  1830.00 1355.00
43   ``east_clk``      forwarded decision clock    out    sg13g2_IOPadOut30mA 30 mA east_iovdd_0 east_iovss_0   east_vdd east_vss   east  1830.00 1445.00
44   ``east_data[8]``  east beat bit 8             out    sg13g2_IOPadOut30mA 30 mA east_iovdd_0 east_iovss_0   east_vdd east_vss   east  1830.00 1535.00
45   ``east_data[9]``  east beat bit 9             out    sg13g2_IOPadOut30mA 30 mA east_iovdd_1 east_iovss_0   east_vdd east_vss   east  1830.00 1625.00
46   ``east_data[10]`` east beat bit 10            out    sg13g2_IOPadOut30mA 30 mA east_iovdd_1 east_iovss_0   east_vdd east_vss   east  1830.00 1715.00
47   ``east_data[11]`` east beat bit 11            out    sg13g2_IOPadOut30mA 30 mA east_iovdd_1 east_iovss_0   east_vdd north_vss  east  1830.00 1805.00
48   ``east_iovss_0``  pad ground                  supply sg13g2_IOPadIOVss   none  east_iovdd_1 east_iovss_0   east_vdd north_vss  east  1830.00 1895.00
49   ``east_data[12]`` east beat bit 12            out    sg13g2_IOPadOut30mA 30 mA east_iovdd_1 east_iovss_0   east_vdd north_vss  east  1830.00 1985.00
50   ``east_data[13]`` east beat bit 13            out    sg13g2_IOPadOut30mA 30 mA east_iovdd_1 east_iovss_0   east_vdd north_vss  east  1830.00 2075.00
51   ``east_iovdd_1``  pad supply                  supply sg13g2_IOPadIOVdd   none  east_iovdd_1 east_iovss_0   east_vdd north_vss  east  1830.00 2165.00
52   ``east_data[14]`` east beat bit 14            out    sg13g2_IOPadOut30mA 30 mA east_iovdd_1 east_iovss_1   east_vdd north_vss  east  1830.00 2255.00
53   ``east_data[15]`` east beat bit 15            out    sg13g2_IOPadOut30mA 30 mA east_iovdd_1 east_iovss_1   east_vdd north_vss  east  1830.00 2345.00
54   ``east_iovss_1``  pad ground                  supply sg13g2_IOPadIOVss   none  east_iovdd_1 east_iovss_1   east_vdd north_vss  east  1830.00 2435.00
55   ``east_vdd``      core supply                 supply sg13g2_IOPadVdd     none  east_iovdd_1 east_iovss_1   east_vdd north_vss  east  1830.00 2525.00
56   ``north_vss``     core ground                 supply sg13g2_IOPadVss     none  north_iovdd_0 north_iovss_0 east_vdd north_vss  north 1390.00 2660.00
57   ``north_iovss_0`` pad ground                  supply sg13g2_IOPadIOVss   none  north_iovdd_0 north_iovss_0 north_vdd north_vss north 1300.00 2660.00
58   ``irq``           interrupt                   out    sg13g2_IOPadOut16mA 16 mA north_iovdd_0 north_iovss_0 north_vdd north_vss north 1210.00 2660.00
59   ``spi_miso``      SPI data out                out    sg13g2_IOPadOut16mA 16 mA north_iovdd_0 north_iovss_0 north_vdd north_vss north 1120.00 2660.00
60   ``spi_sck``       SPI clock                   in     sg13g2_IOPadIn      none  north_iovdd_0 north_iovss_0 north_vdd north_vss north 1030.00 2660.00
61   ``spi_mosi``      SPI data in                 in     sg13g2_IOPadIn      none  north_iovdd_0 north_iovss_0 north_vdd north_vss north 940.00  2660.00
62   ``spi_csn``       SPI frame select            in     sg13g2_IOPadIn      none  north_iovdd_0 north_iovss_0 north_vdd north_vss north 850.00  2660.00
63   ``north_iovdd_0`` pad supply                  supply sg13g2_IOPadIOVdd   none  north_iovdd_0 north_iovss_0 north_vdd north_vss north 760.00  2660.00
64   ``north_vdd``     core supply                 supply sg13g2_IOPadVdd     none  north_iovdd_0 north_iovss_0 north_vdd north_vss north 670.00  2660.00
65   ``west_vdd``      core supply                 supply sg13g2_IOPadVdd     none  west_iovdd_1 west_iovss_1   west_vdd north_vss  west  230.00  2525.00
66   ``west_iovss_1``  pad ground                  supply sg13g2_IOPadIOVss   none  west_iovdd_1 west_iovss_1   west_vdd north_vss  west  230.00  2435.00
67   ``west_data[15]`` west beat bit 15            in     sg13g2_IOPadIn      none  west_iovdd_1 west_iovss_1   west_vdd north_vss  west  230.00  2345.00
68   ``west_data[14]`` west beat bit 14            in     sg13g2_IOPadIn      none  west_iovdd_1 west_iovss_1   west_vdd north_vss  west  230.00  2255.00
==== ================= =========================== ====== =================== ===== =========================== =================== ===== ======= =======

Bit order
---------

The west and east bit order and its leads are the release's (Cardamom-ERT pad map, section West and east bit order). The table is repeated here because ``check-pad-map`` holds each document's bit order to its own pad table.

===== ================= ==== ================= ====
Order West pin          Lead East pin          Lead
===== ================= ==== ================= ====
1     ``west_last``     20   ``east_last``     32
2     ``west_valid``    19   ``east_valid``    33
3     ``west_data[0]``  18   ``east_data[0]``  34
4     ``west_data[1]``  17   ``east_data[1]``  35
5     ``west_data[2]``  16   ``east_data[2]``  36
6     ``west_data[3]``  15   ``east_data[3]``  37
7     ``west_data[4]``  13   ``east_data[4]``  39
8     ``west_data[5]``  12   ``east_data[5]``  40
9     ``west_data[6]``  11   ``east_data[6]``  41
10    ``west_data[7]``  10   ``east_data[7]``  42
11    ``west_clk``      9    ``east_clk``      43
12    ``west_data[8]``  8    ``east_data[8]``  44
13    ``west_data[9]``  7    ``east_data[9]``  45
14    ``west_data[10]`` 6    ``east_data[10]`` 46
15    ``west_data[11]`` 5    ``east_data[11]`` 47
16    ``west_data[12]`` 3    ``east_data[12]`` 49
17    ``west_data[13]`` 2    ``east_data[13]`` 50
18    ``west_data[14]`` 68   ``east_data[14]`` 52
19    ``west_data[15]`` 67   ``east_data[15]`` 53
===== ================= ==== ================= ====
