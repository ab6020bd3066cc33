Runs
====

Every run that decided something, in order. The commit is that of the flow; r01 placed the RTL of commit 2cdc8bc. Slack is at the slow corner (1.08 V, 125 C) unless a column says otherwise. A run that stopped before a stage leaves that stage's columns empty.

===== ========== =============== ======== ========= ========= ========== =========== ====== =========================================
Run   Commit     Stage reached   WNS (ns) TNS (ns)  Hold (ns) Overflow   DRC markers Util.  Cells / area
===== ========== =============== ======== ========= ========= ========== =========== ====== =========================================
r01   f7de5f6    placement       -6.02    -1125     -0.70     377,329                43.1%  39,181 / 0.693 mm2
===== ========== =============== ======== ========= ========= ========== =========== ====== =========================================

Notes on the columns:

- WNS, TNS and hold are from ideal clocks and placement parasitics until a run has a clock tree.
- Overflow is the global router's total, with the route stage's layer reserves.
- Utilization is the placed standard-cell area over the core area left free by the SRAMs and their 10 um halos.
