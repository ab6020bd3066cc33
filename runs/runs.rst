Runs
====

Every run that decided something, in order. Slack is at the slow corner (1.08 V, 125 C) and hold at the fast corner, from the flow's own reports. The commit is that of the flow and RTL that the run used. A run that stopped before a stage leaves that stage's columns empty.

===== ============================ =============== ======== ========= ========= ========== =========== ====== ======================
Run   Commit                       Stage reached   WNS (ns) TNS (ns)  Hold (ns) Overflow   DRC markers Util.  Cells / area
===== ============================ =============== ======== ========= ========= ========== =========== ====== ======================
r01   2cdc8bc (RTL), f7de5f6       placement       -6.02    -1125     -0.70     377,329                43.1%  39,181 / 0.693 mm2
r02   494f26d (RTL), b68b407       placement       -0.64    -2.9                33,831                 43.7%  32,502 / 0.703 mm2
r03   494f26d (RTL), b68b407       clock tree      -2.14    -92.4     -0.22                                   r02 + 860 hold buffers
r04   b68b407                      placement       -0.59    -4.07     -0.68     30,442                 44.1%  33,444 / 0.709 mm2
r05   a75eb79                      placement       -0.47    -1.26     -0.68     30,729                 44.1%  33,452 / 0.709 mm2
r06   b32f784                      placement       -0.36    -1.26               23,804
r07   b32f784                      clock tree      -1.75    -5.90
r08   a976f09                      finished GDS    -7.71    -913      -0.32     18,581     11,222      51.0%  36,056 / 0.820 mm2
r09   d6f7b3d                      finished GDS    -7.43    -468      -0.16     547        518         51.8%  37,118 / 0.833 mm2
r10   11b22ef                      finished GDS    -5.06    -458      -0.12     627        692         55.2%  38,336 / 0.849 mm2
r11   87dd908 (trial)              finished GDS    -1.84    -85.2     -0.08     0          0           50.3%  36,832 / 0.774 mm2
r12   744c1fa                      finished GDS    -3.98    -131.8    -0.09     0          1           50.3%  36,887 / 0.773 mm2
r13   29cf795                      finished GDS    -1.70    -33.7     +0.00     0          0           50.6%  37,307 / 0.777 mm2
r14   d63297b                      finished GDS    -1.03    -9.50     +0.01     0          0           51.6%  38,065 / 0.793 mm2
r15   23ee88d                      finished GDS    -0.38    -1.35     +0.02     0          0           51.6%  38,047 / 0.793 mm2
r16   b9b0a50                      finished GDS    +0.07    0         +0.02     0          0           51.5%  38,005 / 0.792 mm2
r17   b823d38 (compact)            routed ECO      -0.89    -3.8      -0.11     0          99          53.7%  37,304 / 0.787 mm2
r18   f9f9de1 (compact)            global route    -1.82    -25.6               0                      53.1%  36,741 / 0.779 mm2
r19   669f951 (compact)            finished GDS    +0.17    0         -0.01     0          0           53.9%  37,680 / 0.791 mm2
r20   43e8620 (compact)            routed ECO      +0.02    0         -0.14     0          3           53.6%  37,299 / 0.787 mm2
r21   32cac32 (compact)            routed ECO      -0.89    -3.8      -0.11     0          0           53.7%  37,304 / 0.787 mm2
r22   250a10e (compact)            routed ECO      -0.89    -3.8      -0.11     0          0           53.7%  37,304 / 0.787 mm2
r23   6af6028 (compact)            finished GDS    +0.17              +0.04     0          0           53.7%  37,304 / 0.787 mm2
r24   bf4efb6, cc9de1d (compact)   finished GDS    +0.17    0         +0.02     0          0           54.0%  37,734 / 0.792 mm2
r25   5b9f2e4                      routed ECO      -1.26    -6.89               0          66          52.4%  38,876 / 0.806 mm2
r26   24d6637                      detailed route  -1.72    -80.1               0          359
r27   ca25296                      detailed route  -0.001   -0.0                0          344
r28   b246891                      routed ECO      -1.09    -9.87     +0.01     0          0           51.7%  38,209 / 0.794 mm2
r29   1a9cca7, d8162e1             finished GDS    +0.12    0         +0.02     0          0           51.7%  38,139 / 0.795 mm2
===== ============================ =============== ======== ========= ========= ========== =========== ====== ======================

Notes on the columns:

- WNS, TNS and hold are from ideal clocks and placement parasitics until a run has a clock tree. r01 was not repaired; r02, r04 and r05 were repaired after detailed placement. r07's figures are the slow corner alone with placement parasitics, before the link-to-SPI bound; r06's overflow is from two global-route passes, as r04's and r05's; r08's, r09's and r10's are sign-off's, extracted, in functional mode.
- DRC markers of r08 and r09 are the detailed router's own count after its last pass (fifth and eleventh); sign-off's deck results are in each run's record. r10's are after the antenna round that followed its first detailed route (315 before it).
- r12 to r16 are sign-off's figures, extracted; r13's to r16's are after the routed ECO, which r12 did not have. Hold is +0.003 ns in r13, +0.006 ns in r14, +0.018 ns in r15 and +0.017 ns in r16. r14 is the first with the fitted layer RC in every stage; its, r15's and r16's cell counts are sign-off's placed cells. r15 was cloned at 6604afd and fast-forwarded to 23ee88d, and r16 was cloned at b3a3bf7 and fast-forwarded to b9b0a50; each fast-forward changes only the pending list and came before the run's sign-off. Everything before the ECO of r15 and r16 is r14's, bit for bit. r16's setup slack is positive (+0.074 ns) and its TNS zero.
- Utilization and cells of r08 to r10 are after the tree and repair, counted by ``make check-utilization`` on the final database. r11 is the one trial of that run that went through the detailed route: sign-off's figures, extracted, and the router's count after its last pass, in a flow variant and not from a clean checkout; the flow's own figures at global route were -0.06 ns and -0.09 ns.
- Overflow is the global router's total, with the route stage's layer reserves.
- Utilization is the placed standard-cell area over the core area left free by the SRAMs and their 10 um halos.
- r17 is the first run of the compact derivative (``OUTLINE=compact``), stopped during its routed ECO. Its slacks are the flow's own after the global route's repair, its markers the detailed route's at its last pass, and its utilization and cells ``check-utilization`` on the global-route database. Trials c75, c78, c78m, c80 and ko of that outline are in its record.
- r18 placed the derivative at a density of 0.56 and was stopped during its global route, after the route's timing repair had stalled. Its slacks are the flow's own after that repair, and its utilization and cells are the tree database's (cells counted in the strips, the column and the bands).
- r19 is sign-off's figures, extracted, on its routed ECO's result (hold -0.010 ns in shift mode at the fast corner, +0.042 ns in functional mode), and its utilization and cells ``check-utilization`` on the final database. r20 was stopped in its routed ECO; its slacks are the flow's own after the global route's repair, and its hold the ECO's own extracted view before its repair. Markers of both are the detailed route's at its last pass (r19's ECO ended with none), and r20's utilization and cells are the global-route database's.
- r21 rebuilt r19's layout at a later commit and was stopped in its routed ECO; its databases before the ECO are r19's, so its figures are r17's and r19's after the global route (the markers the detailed route's at its end).
- r22 ran only the ECO, on r21's databases, and was stopped in it; its figures are r21's. r23 is a clean checkout whose databases before the ECO are r19's; its slacks are the ECO's own extracted view after the repair, before the final round, and its markers, utilization and cells r19's and r17's before the ECO.
- r24 took r23's databases up to the detailed route and ran the ECO, GDS, sign-off and own checks; its figures are sign-off's, extracted (hold +0.018 ns at the fast corner in both modes), and its utilization ``check-utilization`` on the final database (53.99%), with sign-off's placed cells and cell area. r23's stage is its finished GDS and sign-off (``runs/r23.rst``).
- r25 is the first run of the mended RTL, on release 1.1's outline, and was stopped in its routed ECO's first route to land (``runs/r25.rst``). Its slacks are the flow's own final report after the detailed route, before the ECO (the ECO's extraction read -2.02 ns), its markers the detailed route's after its 11th pass, and its utilization and cells ``check-utilization`` on that routed database.
- r26 held the hash channels' west mouths in global placement and was stopped at its detailed route's sixth pass (``runs/r26.rst``). Its slacks are the flow's own after the global route's repair (start and end point TNS), its markers the sixth pass's.
- r27 added the pin-dense padding and 30 route passes without r26's hold, and was stopped at its detailed route's ninth pass (``runs/r27.rst``); r28 has both, and its detailed route ended with no marker (``runs/r28.rst``); its routed ECO stopped in its second round on a global-route overflow. r27's slack is the flow's own after the global route's repair; r28's slacks are the ECO's extraction after its first round, and the markers of both the detailed route's last pass. r28's utilization and cells are ``check-utilization`` on its routed database (51.66%).
- r29 is the mended RTL with the ``LOOKUP_COUNT`` mend from a clean checkout (``runs/r29.rst``): commit 1a9cca7 to the routed database and d8162e1 for the ECO, which was started again twice after fixes to it. Its figures are sign-off's, extracted (hold +0.021 ns at the fast corner in both modes), its markers the detailed route's and every ECO route's at the end, and its utilization ``check-utilization`` on the final database (51.72%), with sign-off's placed cells and cell area.
