Cardamom-ERT design review
==========================

Before any design work, the specification was read against the requirements by reviewers who had no part in writing it. They worked concrete cases through it by hand, recomputed its budgets and reported only faults that they could show with a failing case. No flow or simulation was run for the review. Findings R1 to R21 come from that reading. Cases C1 to C6 come from a second reading of the same kind, which worked the walk, the SMP exchange and the resets through the interface note (Cardamom-ERT interface). The specification and the interface note carry every fix below.

Cases F1 to F4 come from a review of the compact derivative's floorplan (Cardamom-ERT specification, section Floorplan, subsection Compact derivative) before its first run. The reviewer had no part in the derivative and read only the requirements, the plan with its earlier review, and that section. It worked the figures by hand and ran no flow. The section carries every fix.

Cases M1 to M4 were found by the two Murphi models, and the interface note and the RTL took their fixes. Each is shown by a counterexample run that turns the fix off and must make rumur report an error. Cases B1 to B3 are faults that the testbench found in the RTL, which were then fixed.

Cases B4 to B11 are faults found in the RTL, the own checks and the sign-off configuration of releases 1.1 and 2.0 after their release. Each bench case of B4 to B7 fails on the RTL before its fix. Cases S1 to S8 come from a review of those fixes, the synchronous core and link resets above all, by a reviewer who had no part in them and read only the requirements, the specification and the interface note. S1 and S2 are faults of the walk that the fixes did not make, and the RTL does not mend them yet.

The last column names what covers each row now:

- bench: a run of the top-level testbench by its name (``+test=NAME``). The figures are from the RTL of commit d61dc8a, on which all twelve runs pass.
- model: SMP walk (model/smp_walk.m) or hash pipeline (model/hash_pipeline.m), run by ``make model``, with the counterexample run where one applies.
- floorplan check: flow/floorplan_check.tcl on the placed database (utilization, keep-outs, macro orientation, hash channels, pin sides, scan chains, routing layers).

A part that needs a stage or script that has not run yet says "not yet run".

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An OPEN from phy 23 with tag 255 needs 17 header bits with a 4-bit type, and a decision needs 19.
     - serious
     - A 2-bit type on the west bus and a 1-bit type on the east bus, so the OPEN header takes 15 bits and the decision 16.
     - bench: lookups run, source phy 23, tag 255 and a direct hit on phy 23
   * - R2
     - A DISCOVER to a second-level expander needs its 64-bit target and 10 request bytes, 10 beats in all, so the walk cannot go past the first level.
     - serious
     - The SMP request is a 5-beat descriptor and the connection manager builds the frame. ``east_tx`` keeps a 4-entry decision queue ahead of requests that have not started.
     - bench: discovery run, a second-level expander behind wide port 0 with lookups at full rate through every walk; bench: workload run
   * - R3
     - Four BROADCASTs during one walk, or a core reset, bring a 2-bit walk generation back to an old value, and a removed drive survives the sweep.
     - serious
     - A found bit per route entry, cleared at every walk start and restart. The sweep deletes entries whose found bit is clear, and a start during a sweep only sets a flag.
     - bench: broadcast run, five BROADCASTs after a drive removal and a core reset between walks; model: SMP walk, restarts on topology changes and an extra BROADCAST
   * - R4
     - A drive moves from wide port 0 to 1, the walk inserts (A, 1), and the sweep of the old entry deletes the first way holding A, so OPENs to A go subtractive.
     - serious
     - An insert of an address already held rewrites that way's port. A delete clears only a way whose address and port both match.
     - bench: discovery run, drive moved between the wide ports; bench: exchange run, drive moved during a walk (M2); model: SMP walk
   * - R5
     - B at index 0 is removed and the walk writes A, previously at index 1, at index 0. The sweep then deletes index 1 with A's hash entry, and B's hash entry is left behind.
     - serious
     - First fixed by a search that cleared the old entry. Replaced by the recording rule of C2, under which entries never move.
     - bench: discovery run, the device at route index 0 leaves and new drives follow, tables checked against the reference model. The SMP walk model has one phy per expander and leaves this case out.
   * - R6
     - With one shared 9-bit index, 512 distinct addresses refuse at least one insert in about 85% of tables, and the refused address routes subtractive.
     - serious
     - A different index fold per way, about 0.1% refusal at 512 addresses. A refusal is counted and raised as cause ``refused``.
     - bench: hash run, 480 drives recorded with lookups aimed at each one, and five addresses with the same four way indexes, of which the fifth is refused and raises ``refused`` and ``irq``. The fill holds about 485 addresses, not 512.
   * - R7
     - With both FIFO pointers at 5, a link reset clears the write pointer, the read side counts 11 entries and replays eight old messages, and a lookup right after release is dropped.
     - serious
     - One FIFO reset on both pointers, released through each side's synchronizer, with the write side waiting for the read side. ``link_rx`` drops a cut message whole, and the core reset acts at an east message boundary.
     - bench: resets runs (seeds 4 and 5), core and link reset alone in mid-traffic, all resets together, a chip reset at each core cycle after the last beat of an OPEN, a link reset at 4-cycle steps around the end of an OPEN, register reads and lookups right after release
   * - R8
     - From an all-ones start every hash way reads valid and each insert is refused. BIST during traffic leaves the tables on its last pattern.
     - serious
     - Zero fill of all nine macros after chip reset, core reset and BIST, reported by ``STATUS.fill_done``. BIST runs only while the core is held in reset, and a walk follows.
     - bench: registers run, BIST with the core held in reset, then lookups and a walk; bench: fill run, lookups across the fill after chip and core resets. Gate-level runs from random and all-ones starts: every bench run passes on the synthesized and final netlists of run r08 (sign-off's gatesim check).
   * - R9
     - Shifting a pattern through the core-reset register bit resets the core in mid-shift.
     - serious
     - In test mode each domain's reset comes from ``rst_n``, the register-bit resets and the ``spi_csn`` clear are gated off, and clock gates take their test enable from ``scan_en``.
     - scan shift simulation through all four chains (check-scan): on run r01 chain 0 needed two extra clocks at its falling-edge registers; on run r16's final netlist all four chains (1687, 1686, 1687 and 1684 registers) replay at their lengths.
   * - R10
     - A late DISCOVER response lets the walk complete without it, and the sweep deletes that phy's devices although nothing moved.
     - serious
     - Timed-out requests are retried, and a walk that ends with a request unanswered does no sweep and raises ``walk_incomplete``.
     - bench: smp run, a request never answered gives no sweep, ``walk_incomplete`` and unchanged tables; bench: exchange run, late answer after a timeout
   * - R11
     - A 32-byte REPORT GENERAL response or an error response leaves its slot waiting for eight chunks until it times out.
     - moderate
     - The neighbour marks the final chunk.
     - bench: smp run, short REPORT GENERAL, error and 112-byte responses
   * - R12
     - An unmatched OPEN from the subtractive phy would be sent back out of it, and an OPEN to the chip's own address has no result.
     - moderate
     - The OPEN carries its source phy, the subtractive phy is a register, and both outcomes are specified.
     - bench: lookups run, own address and unmatched OPENs from and not from the subtractive phy
   * - R13
     - At 10 MHz an SPI read leaves the core 50 ns, against about 51 ns to synchronize, arbitrate and read, or 85 ns behind an insert.
     - moderate
     - 8 dummy clocks in a read frame, about 94 core cycles.
     - bench: registers run, table reads at 10 MHz while a walk inserts; bench: workload and stress runs, SPI reads beside full-rate lookups
   * - R14
     - An insert reads at r and writes at r+3, and a lookup with S1 at r+2 compares at r+4 against data read before the write.
     - moderate
     - The hash bank model fixes how long the pending record is kept.
     - model: hash pipeline, which shows the record must forward through the cycle after the write, and keeps it, as the RTL does, until the next operation decides (counterexample run PENDING_HOLD); bench: hash and stress runs, lookups aimed at addresses while they are inserted. The bench does not step S1 through each offset from an insert’s read.
   * - R15
     - Maintenance that takes a lookup's S1 cycle adds a cycle to a latency budget with none spare.
     - moderate
     - A lookup always wins the macro port.
     - bench: workload run, full-rate lookups with SPI reads and a walk’s inserts, 5.000 link cycles per lookup
   * - R16
     - Back-to-back one-beat messages fill 6 to 7 of the 8 FIFO entries as the writer sees them, and a 2-cycle stall at dispatch overflows it.
     - moderate
     - Dispatch takes one message in each core cycle, and a start during a sweep only sets a flag.
     - bench: stress run, one-beat messages back to back over a walk and its sweep
   * - R17
     - An address that differs only in its NAA nibble hits, a split direct compare mixes old and new attached addresses, and a phy with its link down still matches.
     - moderate
     - Table hits require NAA 5, the direct compare samples all 64 bits in one cycle, and direct matches are qualified by the attached state.
     - bench: lookups run, NAA nibble, single-bit changes across all 64 bits, link state and device type, attached address changed under traffic
   * - R18
     - A 30 um route-store channel has about 20,800 um2 of rows for about 17,000 um2 of cells, 94 to 98% full after tree and repair.
     - moderate
     - 46 um route-store channels, about half full before repair.
     - floorplan check: keep-outs and macro orientation in the column. Channel widths and their overflow at global route in the records of runs r10 and r11 (route-store channels 40 and 64 um); no overflow in runs r12 to r16.
   * - R19
     - With balanced clocks, SRAM input hold of about 1.0 ns against 0.43 ns flop clock-to-output misses by about 0.6 ns on each written input.
     - moderate
     - SRAM clock pins tapped about 0.7 ns ahead of the registers beside them, leaving about 1.7 ns on the read path.
     - sign-off slack check of run r16: hold met at every corner in both modes after the routed ECO (worst +0.017 ns at the fast corner in shift mode, into the message FIFO's open synchronizer; the worst SRAM input is a hash-way data input at +0.063 ns); run r12 without the ECO missed by 0.085 ns into hash SRAM address pins. The read paths are timed in the same check at the slow corner. Run r16's register-file read path from the route store meets setup by 0.21 ns (run r14: -0.12 ns), and a hash-way SRAM output into its capture register by 0.11 ns; setup is met everywhere (worst +0.074 ns, the attach table's address compare).
   * - R20
     - Counted from the pads, the pipeline with a cross-die stage comes to 12.9 of 13 cycles, and a figure counted from the capture edge cannot show a miss.
     - moderate
     - Latency counts from the launch edge of the last beat, the RTL figure is held to 13, routed pad and tree delays are added by our script, and no cross-die stage is planned.
     - bench: workload run, worst RTL latency 11.17 core cycles; check-latency on run r16: 12.04 core cycles (102.45 ns) pad to pad.
   * - R21
     - 0.75 mm2 of netlist grows to about 0.87 mm2, 62 to 65% of the free area of a 1310 um core.
     - moderate
     - The width comes from the placed area after tree and repair, about 1415 um of core and 2125 um of die.
     - floorplan check: utilization, 43.1% of the free core area in run r01 before the clock tree. check-utilization after the tree and repair: 51.8% in run r09 on the planned core, from which the outline was fixed, 55.2% in run r10 on the fixed one, 50.57% in run r13 with the planned clock trunk, 51.57% in runs r14 and r15 and 51.53% in run r16 (listed as a miss against 54% +/- 0.5).
   * - C1
     - Phy events do not start a walk, so the walk at the end of the fill finds nothing attached and the route tables stay empty after power-up.
     - serious
     - A phy event that changes the link state, device type or attached address of a table-routing phy starts a walk.
     - bench: discovery run, phy events on table-routing phys start the walk; the first walk of each run starts from phy events alone
   * - C2
     - A drive replaced at the same route position is overwritten in the route table, and its hash entry is left for good.
     - serious
     - New addresses go to the lowest invalid route index. The old entry keeps its found bit clear, and the sweep deletes it with its hash entry.
     - bench: discovery run, drive replaced at the same position, old address looked up afterwards
   * - C3
     - A late SMP response is taken as the answer to a reused slot, also after two quick restarts that bring the walk bit back, or after a core reset.
     - serious
     - Slot quarantine after a timeout, a restart or a core reset, until the final chunk arrives or a further ``SMP_TIMEOUT`` passes. Lengthened by M1.
     - model: SMP walk (counterexample runs QUARANTINE_AFTER_TIMEOUT and RESTART_QUARANTINE_FROM_REQUEST); bench: exchange run, late answer after a timeout and two quick restarts. bench: exchange run, answers held across a core reset and released after it are dropped and counted.
   * - C4
     - Phy events lost during a link or core reset leave the attached addresses wrong.
     - serious
     - Either reset marks every phy unattached. The link layer resends all phy events once ``STATUS.west_ready`` is 1, and a walk follows.
     - bench: resets and broadcast runs, ``PHY_UP`` reads 0 in each reset and every phy event is resent after it. bench: resets runs, phy events sent during a link or a core reset are lost, and the resent events restore the direct matches and the walk.
   * - C5
     - An SMP request does not say which wide port leads to its target, so the connection manager cannot route it.
     - serious
     - A wide-port bit in the SMP request header.
     - bench: discovery run with expanders on both wide ports. The connection manager model checks the port bit of every request in every run.
   * - C6
     - A response longer than 64 bytes wraps a 3-bit offset, so chunk 8 overwrites bytes 0 to 7 and chunk 11 the attached address in bytes 24 to 31.
     - serious
     - A 7-bit chunk number. Chunks 8 and above are discarded, but their final flag is acted on.
     - bench: smp run, a 112-byte DISCOVER response whose bytes past 64 would overwrite the record
   * - F1
     - The band of 54% +/- 0.5 on the compact core allows 784,850 to 799,520 um2 of cells, 0.9% either side of run r16's figure, while the plan's own allowance for the tree and repair (15 to 20%) moves the cell area by about 18,750 um2 either way. The specification's limit is a die-area band, which the fixed die meets by construction, so only the measured utilization can show a miss.
     - moderate
     - The derivative's cell area after the tree and repair is measured in a placement trial before the first run, and the outline is refitted if the figure scaled to the final database would leave the band. ``check-utilization`` holds the final figure.
     - trials c78 and c75 and runs r17 and r20: ``check-utilization`` after the tree and after the global route (53.67% and 53.62%, runs/r17.rst and runs/r20.rst); on run r19's final database 53.93% and on run r24's (release 2.0) 53.99%, inside the band (runs/r19.rst, runs/r24.rst)
   * - F2
     - The compact section measured utilization on the rows (1349.76 x 2177.28 um less the macros), where the release's sizing figure counted the full 2180 um. The same cells read 0.18 points apart on the two bases, over a third of the band.
     - minor
     - The section states the base that ``check-utilization`` uses, the database's core area, and gives the release's sizing figure on it (54.19%).
     - ``check-utilization`` on run r16 (51.53%) and on run r17's global-route database (53.67%)
   * - F3
     - 78% of 545.28 um is 425.32 um, but the section gave 425.78 um without saying why, and its density column read like a range.
     - minor
     - The section says that the column is snapped to the row sites (16 sites west of the release's) and gives the densities of both layouts in separate columns.
     - ``check-floorplan`` on trial c78's placed database (column, halos, orientation, channels, pads, chains: pass); strip densities in run r17's record
   * - F4
     - The section claimed 17 TopMetal stripes of each supply in both layouts. Counted in the floorplan databases there are 18 VDD and 19 VSS TopMetal1 stripes in the release and 18 and 18 in the derivative, and with the column 7.68 um further west the VSS stripe at x = 1577.3 um lies over the halo, so each macro's VSS straps meet 10 VSS stripes instead of 11.
     - minor
     - The section gives the counts per supply and layer and the crossings per macro. The grid is not changed, since run r16's static drop was 0.073% against 3%.
     - sign-off's grid and IR checks (pass, static drop 0.106%) and ``check-current`` (0.211 of the limit) on run r19 (runs/r19.rst) and the same figures on run r24 (runs/r24.rst)
   * - M1
     - A request is outstanding at a restart and its slot is quarantined for ``SMP_TIMEOUT`` from the restart. Two quick restarts bring the walk bit back, the slot is reused, and the old response, still within twice ``SMP_TIMEOUT`` of its request, is taken as the new answer.
     - serious
     - A slot restarted or reset stays quarantined until its final chunk or twice ``SMP_TIMEOUT`` after its request, the same end as a timed-out slot. After a chip or core reset every slot is quarantined until a final chunk with its slot arrives or twice ``SMP_TIMEOUT`` after the reset ends.
     - model: SMP walk, counterexample run RESTART_QUARANTINE_FROM_REQUEST; bench: exchange run, two quick restarts with the old answer at 1.9 times ``SMP_TIMEOUT``. Every run holds the first request after a chip or core reset to twice ``SMP_TIMEOUT``.
   * - M2
     - A drive moves from wide port 0 to 1 during a walk, and port 1's DISCOVER is answered before port 0's older one, so the hash ends at (A, 0) with A in both tables. The next walk finds A in port 1's table and makes no insert, and its sweep deletes (A, 0). A is then missing from the hash while its route entry stays.
     - serious
     - A device whose route entry is found is inserted again with its wide port. An insert of a held address only rewrites the port, so this costs one read-modify-write per device per walk.
     - model: SMP walk, counterexample run INSERT_WHEN_FOUND; bench: exchange run, drive moved from port 0 to port 1 during a walk with port 1 answered first
   * - M3
     - One REPORT GENERAL answered with a non-zero function result is taken as an expander with nothing attached. The walk completes, and the sweep deletes every drive behind that port although nothing moved.
     - serious
     - A non-zero function result counts as no answer. The request is sent again, at most twice, and the walk then ends incomplete with no sweep. PHY VACANT (0x16) or PHY DOES NOT EXIST (0x10) in a DISCOVER is an answer with nothing attached. The DISCOVERs of an expander whose REPORT GENERAL stays unanswered are not sent, since the first model deadlocked waiting for them.
     - model: SMP walk, counterexample run RESEND_FAILED_RESULT; bench: smp run, failed results answered on a resend, and a REPORT GENERAL failed or unanswered on every send. bench: smp run, two DISCOVERs answered PHY DOES NOT EXIST (0x10), after which the walk completes and sweeps both drives.
   * - M4
     - A lookup reads a set just before the zero fill reaches it, the fill writes that set and raises ``fill_done``, and the lookup's compare two cycles later hits on the power-up contents.
     - serious
     - The fill gate is sampled with the lookup's read in S1 and travels with it to the compare.
     - model: hash pipeline, counterexample run FILL_GATE_AT_READ; bench: fill run (B3)
   * - B1
     - A ``TABLE_DATA_HI`` read while the core is held in reset waits for table units that are in reset and never answer. The SPI read handshake falls out of step, and later register reads return wrong data.
     - serious
     - While the core is in reset the register file ends a table read at once with zero, as the interface note requires.
     - bench: registers run, route table, hash way and expander list read with the core held in reset for BIST
   * - B2
     - A link reset also cleared the direct-compare stages of ``attach_table``. A lookup in flight then lost its own-address or direct hit and received a wrong decision, where it should have finished with its own result.
     - serious
     - A link reset clears only the phy state. The compare stages stay on the core reset with the rest of the lookup pipeline.
     - bench: resets run, link reset at offsets around the end of an OPEN
   * - B3
     - A lookup whose S1 fell while the zero fill held the macros made no read, and its compare, after ``fill_done`` had risen, hit on stale capture data. This is the fault of M4 as the RTL first had it.
     - serious
     - The fix of M4, with the gate also closed while the fill or BIST holds the macros.
     - bench: fill run, OPENs at full rate across the fill after a chip reset, after a core reset and with the tables full
   * - B4
     - A DISCOVER answered with function result 0x16 (PHY VACANT), as an expander with zoning answers a vacant phy, was taken for a failed request. It was sent twice more and the walk ended incomplete, so no sweep ever ran and a removed drive kept its route and hash entries.
     - serious
     - 0x16 and 0x10 (PHY DOES NOT EXIST) both count as nothing attached. REPORT GENERAL keeps its rule.
     - bench: smp run, DISCOVERs answered 0x16 and 0x10, in full and in one four-byte chunk, each sent once, and the walk completes and sweeps
   * - B5
     - With 259 expanders the three that found the expander list full each got a route entry and a hash insert, and ``REFUSED_COUNT`` and the refused cause did not move, so software was not told that their domains were not walked.
     - moderate
     - The list's fullness is tested before anything is recorded, and such an expander is refused.
     - bench: discovery run, 259 expanders
   * - B6
     - A ``TABLE_DATA_HI`` frame cut after 8 to 47 clocks replaced ``TABLE_DATA_LO`` with the low half of its own word.
     - moderate
     - ``TABLE_DATA_LO`` is loaded at the 48th rising ``spi_sck`` edge of a read frame, through a completion toggle and its synchronizer.
     - bench: registers run, frames cut after 1 to 47 clocks
   * - B7
     - A link or core reset released while an OPEN with idle cycles inside it was on the bus let its last beat in as a message of its own (0x8600 reads as a BROADCAST and started a walk), or an SMP response tail into a busy slot.
     - serious
     - ``link_rx`` follows message boundaries through link and core resets and takes a header only when no message is open.
     - bench: resets run, OPENs cut by a link and by a core reset at three points, with two tails
   * - B8
     - ``check-reset-x`` simulated the RTL alone, in which Icarus takes an unknown if condition as false, so it passed with the reset of a control register removed, the fault that its own fault target plants.
     - moderate
     - The check runs the RTL as written and as elaborated by Yosys and needs both to pass. The fault target runs the check itself on the faulted copy.
     - ``check-reset-x-fault`` (the elaborated run fails with 2,593 unknown samples)
   * - B9
     - A reset-scheme crossing entry gave the FIFO's open flag a reason that is false (it asserts no reset).
     - minor
     - The flag is under the synchroniser scheme, and the reset entry covers the write side's reset with the true reason.
     - sign-off crossings on a placed database of the mended RTL (12 of 12 items)
   * - B10
     - The register-bit resets were asserted through clear pins, and in the same core cycle the cleared registers fed registers that the reset leaves alone (dispatch's valids, the east output registers, the register file). OpenSTA times no path through a clear pin as installed, so nothing bounded them. A late settle would give one OPEN a second decision.
     - serious
     - The core clock's registers take both resets synchronously, and only the chip reset uses the clear pins.
     - bench: resets run; sign-off's slack check on run r29's routed ECO, which times these paths with all others (setup +0.121 ns, hold +0.021 ns over every path); the clears' own paths there, in our own session on sign-off's extraction: setup +0.655 ns at the slow corner, hold +0.185 ns at the fast corner
   * - B11
     - A core reset taken as the east bus ended an SMP request cleared the decisions queued behind that request unsent, but ``LOOKUP_COUNT`` had counted each decision as it left the merge stage (145 counted against 143 sent in one trial). A decision in the merge register or the beat register when the clear started was lost in the same way.
     - moderate
     - A decision is counted in the core cycle in which the east output registers take its beat.
     - bench: resets run, 12 core resets set at steps after a DISCOVER header with OPENs at the full rate, each comparing ``LOOKUP_COUNT`` with the decisions sent (10 of 12 failed before the fix)
   * - S1
     - A link reset during a walk's clearing pass leaves every phy unattached, so the walk finds no attached expander, completes with an empty list, and its sweep deletes every route and hash entry. OPENs to every drive behind an expander then go subtractive or reject until the walk that the resent phy events start has finished.
     - serious
     - None yet, listed as a known weakness.
     - not yet tested
   * - S2
     - When the list is full, which expanders are refused depends on the order of the answers. A walk that refuses an expander that an earlier walk listed still completes, and its sweep deletes that expander and the drives behind it.
     - moderate
     - None yet, listed as a known weakness. The interface note says that only a device refused for want of an index is recorded by the next walk.
     - not yet tested
   * - S3
     - A message that the link layer abandons across a link reset keeps ``link_rx`` inside it, and the first resent phy event is taken as its rest and dropped.
     - moderate
     - The interface note requires the link layer to finish every message that it starts. Only ``rst_n`` clears the tracking.
     - none (a rule for the neighbour)
   * - S4
     - A synchronous clear cannot act on a register behind a closed clock gate.
     - moderate
     - Every register that the core or FIFO clear reaches is on the ungated core clock, as the specification states.
     - the RTL's registers with these clears, listed by their clocks
   * - S5
     - When a register-bit reset starts and ends was not defined at the ports, so the 20-cycle rule for OPENs could not be tested.
     - moderate
     - The interface note gives when each takes effect and that each ends within 5 core cycles of its bit being cleared.
     - bench: resets run
   * - S6
     - The rest of a message cut by the chip reset, sent at once, can be taken as a message when the link domain's reset synchronizer resolves a cycle late and the FIFO opens early.
     - minor
     - The interface note requires the link layer not to send the rest of such a message.
     - none (a rule for the neighbour)
   * - S7
     - "Runs to its last data bit" did not say whether a frame cut after the 47th falling edge loads ``TABLE_DATA_LO``.
     - minor
     - The interface note names the 48th rising ``spi_sck`` edge.
     - bench: registers run, a frame cut after 47 clocks
   * - S8
     - The interface note's Resets table gave the two bit resets different clears from its own bullets, and "the message in progress" did not say at which moment.
     - minor
     - The rows list the FIFO and the phy state for both, and the rule counts from the end of the reset.
     - none (text)
