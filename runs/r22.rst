r22: the derivative's ECO with its final round, on run r21's databases
=======================================================================

Run r22 was ``make signoff OUTLINE=compact THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 250a10e, the first with the final ECO round inside the ECO's own session (``flow/eco_final.tcl``). The clone took run r21's build folder, whose databases up to the detailed route have run r19's checksums, with the ECO's results removed. The flow's inputs for the derivative are the same at 32cac32 and 250a10e, which changes only the ECO's script and make rule, so only the ECO ran. It started at 22:23.

It was stopped at 23:40, in the ECO's second repair round, with its routes so far equal to r19's pass for pass (7854, 1895, 1623, 839, 743, 441, 398, 395 in the first). Two findings made its final round worthless:

- A trial of that round on run r21's routed database (before the ECO) stopped its detailed route with ``[ERROR DRT-0229] genGuides_split split_indices is empty on Metal5``. The round had kept the new guides only within 21.6 um of a new cell, and a kept Metal5 guide then touched no other guide of its net. Every new guide is now kept, with the old net's guides beside them, as in the repair rounds.
- With that fixed, the trial showed the latch move breaking hold. The lockup latch was tied straight to its clock gate's output, and the gates are ``sg13g2_slgcp_1``: the latch's wire put 0.18 pF on the gate, whose output slew went to 0.48 ns at the fast corner, and the gated tree of ``gen_slot[2].gen_word[0]`` came 0.4 ns later. Its registers missed hold by 0.29 ns in shift mode and the worst functional hold went to -0.98 ns.

.. code-block:: text

   2  0.18  0.48  0.37  1.25 ^ u_core.u_smp_buffer.gen_slot[2].gen_word[0].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
   ...
   -0.29   slack (VIOLATED)   gen_slot[5].gen_word[0].data[40] to gen_slot[2].gen_word[0].data[40]/SCD

The round was rewritten (commit 6af6028) as one more sizing round of the repair. Its drive buffer step makes the three changes, and the round's functional hold repair, legalization and incremental route then take them in. Each late latch gets an ``sg13g2_buf_8`` of its own on the gate's output. In the same trial on run r21's database the round ended with hold +0.02 ns in both modes in its own view, and ``check-insertion`` on its extraction read 2.964 ns at ``scan_lockup_3_13`` (3.627 ns before). That trial ran its routes for one pass only, so its wires are not a result.

OpenROAD reads the whole script when it starts, so the clone's updated ``flow/eco_final.tcl`` would not have reached r22's running ECO. Run r23, a clean checkout already in its detailed route, reads the script only when its ECO starts, and it got the new round. r22 was therefore stopped.
