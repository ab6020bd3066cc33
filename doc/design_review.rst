Cardamom-ERT design review
==========================

Before any design work, the specification was read against the requirements by reviewers who had no part in writing it. They worked concrete cases through it by hand, recomputed its budgets and reported only faults that they could show with a failing case. No flow or simulation was run for the review. Findings R1 to R21 come from that reading. Cases C1 to C6 come from a second reading of the same kind, which worked the walk, the SMP exchange and the resets through the interface note (Cardamom-ERT interface). The specification and the interface note carry every fix below.

Tests are named by run for now, since the run names of the bench are not final. No bench, model or flow run exists yet, so every row is planned.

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
     - bench: lookup run, source phy 23, tag 255 and a direct hit on phy 23 (planned)
   * - R2
     - A DISCOVER to a second-level expander needs its 64-bit target and 10 request bytes, 10 beats in all, so the walk cannot go past the first level.
     - serious
     - The SMP request is a 5-beat descriptor and the connection manager builds the frame. ``east_tx`` keeps a 4-entry decision queue ahead of requests that have not started.
     - bench: discovery run with a second-level expander and lookups at full rate (planned)
   * - R3
     - Four BROADCASTs during one walk, or a core reset, bring a 2-bit walk generation back to an old value, and a removed drive survives the sweep.
     - serious
     - A found bit per route entry, cleared at every walk start and restart. The sweep deletes entries whose found bit is clear, and a start during a sweep only sets a flag.
     - bench: topology run with five BROADCASTs after a drive removal; bench: reset run with a core reset between walks; model: SMP exchange (planned)
   * - R4
     - A drive moves from wide port 0 to 1, the walk inserts (A, 1), and the sweep of the old entry deletes the first way holding A, so OPENs to A go subtractive.
     - serious
     - An insert of an address already held rewrites that way's port. A delete clears only a way whose address and port both match.
     - bench: topology run, drive moved between the wide ports (planned)
   * - R5
     - B at index 0 is removed and the walk writes A, previously at index 1, at index 0. The sweep then deletes index 1 with A's hash entry, and B's hash entry is left behind.
     - serious
     - First fixed by a search that cleared the old entry. Replaced by the recording rule of C2, under which entries never move.
     - bench: topology run whose change would shift route indexes, tables checked against the reference model (planned)
   * - R6
     - With one shared 9-bit index, 512 distinct addresses refuse at least one insert in about 85% of tables, and the refused address routes subtractive.
     - serious
     - A different index fold per way, about 0.1% refusal at 512 addresses. A refusal is counted and raised as cause ``refused``.
     - bench: hash fill of 512 addresses with each lookup checked, and a directed fill of one address's four way slots (planned)
   * - R7
     - With both FIFO pointers at 5, a link reset clears the write pointer, the read side counts 11 entries and replays eight old messages, and a lookup right after release is dropped.
     - serious
     - One FIFO reset on both pointers, released through each side's synchronizer, with the write side waiting for the read side. ``link_rx`` drops a cut message whole, and the core reset acts at an east message boundary.
     - bench: reset run, each reset alone in mid-traffic, at each cycle of a transfer, with an access in the first cycle after release (planned)
   * - R8
     - From an all-ones start every hash way reads valid and each insert is refused. BIST during traffic leaves the tables on its last pattern.
     - serious
     - Zero fill of all nine macros after chip reset, core reset and BIST, reported by ``STATUS.fill_done``. BIST runs only while the core is held in reset, and a walk follows.
     - gatesim from random and all-ones starts; bench: BIST run with lookups and a walk after it (planned)
   * - R9
     - Shifting a pattern through the core-reset register bit resets the core in mid-shift.
     - serious
     - In test mode each domain's reset comes from ``rst_n``, the register-bit resets and the ``spi_csn`` clear are gated off, and clock gates take their test enable from ``scan_en``.
     - scan shift simulation through all four chains (planned)
   * - R10
     - A late DISCOVER response lets the walk complete without it, and the sweep deletes that phy's devices although nothing moved.
     - serious
     - Timed-out requests are retried, and a walk that ends with a request unanswered does no sweep and raises ``walk_incomplete``.
     - bench: SMP error run, one response held past the timer (planned)
   * - R11
     - A 32-byte REPORT GENERAL response or an error response leaves its slot waiting for eight chunks until it times out.
     - moderate
     - The neighbour marks the final chunk.
     - bench: SMP error run, short and error responses (planned)
   * - R12
     - An unmatched OPEN from the subtractive phy would be sent back out of it, and an OPEN to the chip's own address has no result.
     - moderate
     - The OPEN carries its source phy, the subtractive phy is a register, and both outcomes are specified.
     - bench: lookup run, both cases (planned)
   * - R13
     - At 10 MHz an SPI read leaves the core 50 ns, against about 51 ns to synchronize, arbitrate and read, or 85 ns behind an insert.
     - moderate
     - 8 dummy clocks in a read frame, about 94 core cycles.
     - bench: SPI run, reads at 10 MHz while inserts run (planned)
   * - R14
     - An insert reads at r and writes at r+3, and a lookup with S1 at r+2 compares at r+4 against data read before the write.
     - moderate
     - The hash bank model fixes how long the pending record is kept.
     - model: hash bank pipeline; bench: lookup run with S1 at each offset from an insert's read (planned)
   * - R15
     - Maintenance that takes a lookup's S1 cycle adds a cycle to a latency budget with none spare.
     - moderate
     - A lookup always wins the macro port.
     - bench: sustained run with SPI reads and inserts (planned)
   * - R16
     - Back-to-back one-beat messages fill 6 to 7 of the 8 FIFO entries as the writer sees them, and a 2-cycle stall at dispatch overflows it.
     - moderate
     - Dispatch takes one message in each core cycle, and a start during a sweep only sets a flag.
     - bench: burst of one-beat messages during a sweep (planned)
   * - R17
     - An address that differs only in its NAA nibble hits, a split direct compare mixes old and new attached addresses, and a phy with its link down still matches.
     - moderate
     - Table hits require NAA 5, the direct compare samples all 64 bits in one cycle, and direct matches are qualified by the attached state.
     - bench: lookup run, one case each (planned)
   * - R18
     - A 30 um route-store channel has about 20,800 um2 of rows for about 17,000 um2 of cells, 94 to 98% full after tree and repair.
     - moderate
     - 46 um route-store channels, about half full before repair.
     - channel density in the first placement's report (planned)
   * - R19
     - With balanced clocks, SRAM input hold of about 1.0 ns against 0.43 ns flop clock-to-output misses by about 0.6 ns on each written input.
     - moderate
     - SRAM clock pins tapped about 0.7 ns ahead of the registers beside them, leaving about 1.7 ns on the read path.
     - sign-off timing, hold at the fast corner and read path at the slow corner after clock tree synthesis (planned)
   * - R20
     - Counted from the pads, the pipeline with a cross-die stage comes to 12.9 of 13 cycles, and a figure counted from the capture edge cannot show a miss.
     - moderate
     - Latency counts from the launch edge of the last beat, the RTL figure is held to 13, routed pad and tree delays are added by our script, and no cross-die stage is planned.
     - bench: sustained run latency figure; pad-to-pad latency script (planned)
   * - R21
     - 0.75 mm2 of netlist grows to about 0.87 mm2, 62 to 65% of the free area of a 1310 um core.
     - moderate
     - The width comes from the placed area after tree and repair, about 1415 um of core and 2125 um of die.
     - utilization script after clock tree synthesis, before RTL freeze (planned)
   * - C1
     - Phy events do not start a walk, so the walk at the end of the fill finds nothing attached and the route tables stay empty after power-up.
     - serious
     - A phy event that changes the link state, device type or attached address of a table-routing phy starts a walk.
     - bench: discovery run from power-up with phy events and no BROADCAST (planned)
   * - C2
     - A drive replaced at the same route position is overwritten in the route table, and its hash entry is left for good.
     - serious
     - New addresses go to the lowest invalid route index. The old entry keeps its found bit clear, and the sweep deletes it with its hash entry.
     - bench: topology run, drive replaced at the same position, old address checked to miss (planned)
   * - C3
     - A late SMP response is taken as the answer to a reused slot, also after two quick restarts that bring the walk bit back, or after a core reset.
     - serious
     - Slot quarantine after a timeout, a restart or a core reset, until the final chunk arrives or a further ``SMP_TIMEOUT`` passes.
     - model: SMP exchange; bench: SMP error run, late response after two restarts and after a core reset (planned)
   * - C4
     - Phy events lost during a link or core reset leave the attached addresses wrong.
     - serious
     - Either reset marks every phy unattached. The link layer resends all phy events once ``STATUS.west_ready`` is 1, and a walk follows.
     - bench: reset run, phy events during each reset and resent after it (planned)
   * - C5
     - An SMP request does not say which wide port leads to its target, so the connection manager cannot route it.
     - serious
     - A wide-port bit in the SMP request header.
     - bench: discovery run with expanders on both wide ports, port bit checked by the connection manager model (planned)
   * - C6
     - A response longer than 64 bytes wraps a 3-bit offset, so chunk 8 overwrites bytes 0 to 7 and chunk 11 the attached address in bytes 24 to 31.
     - serious
     - A 7-bit chunk number. Chunks 8 and above are discarded, but their final flag is acted on.
     - bench: discovery run with DISCOVER responses past 64 bytes (planned)
