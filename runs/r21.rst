r21: the derivative rebuilt at commit 32cac32
============================================

Run r21 is ``make eco OUTLINE=compact THREADS=8`` in a fresh clone of commit 32cac32 with an empty build folder, pinned to eight cores. That commit removes run r20's pin-dense padding again, so its flow inputs for the derivative are those of commit 669f951, run r19's. The run was to show that the checkout rebuilds r19's layout. It started at 17:05, reached the routed ECO at 18:30 (85 minutes, against 101 in r19) and was stopped at 19:38, during the ECO's first route, to free its cores for the final ECO round of run r19.

Every stage database before the ECO has run r19's SHA-1 but the global route's, which has another byte pattern with the same log (as in runs r14 to r16 of the release):

========================== ============ ============
Database                   r19          r21
========================== ============ ============
3_3_place_gp               5fc9ad2c15   5fc9ad2c15
3_4_place_resized          4a47e7fb35   4a47e7fb35
3_5_place_dp               07d4a185c7   07d4a185c7
4_1_cts                    f8ff793bf5   f8ff793bf5
5_1_grt                    9e8d0b867f   a6f8343b75
5_2_route                  1850581bae   1850581bae
5_3_fillcell               f9a83d6c37   f9a83d6c37
6_final                    678a5cb620   678a5cb620
========================== ============ ============

The ECO's first route counted the same markers as r19's, pass for pass, through its 21st pass (7854, 1895, 1623 and so on to 19, 19), where it was stopped. Whether the rest of the ECO repeats r19's was not seen.
