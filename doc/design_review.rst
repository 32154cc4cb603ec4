Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. Each finding below is a concrete case worked through the plan, with the fix that the plan took and the test or run that covers it. A second reading of the plan and the requirements raised six more cases (R2-1 to R2-6), which were worked through the design and are entered here as well. The rule's frame selection, added at the second RTL freeze, was read once more against the requirements and the interface notes by a reviewer who had no part in it (R3-1 to R3-6). Release 1.1's suspend and resume opcode was read against the requirements, the interface notes and the specification by another such reviewer, who worked each case through the RTL patch and tried four mutants of it on the bench (R4-1 to R4-5). The review found no fault in the RTL. Its findings are cases that the bench did not yet hold, and one stale figure. The derivative's plan (release 2.0, frame entries in macros) was read by one more such reviewer with the specification, interface notes and RTL of release 1.1 (D-1 to D-4). The plan of release 2.1 (overlapping resets) was read by another such reviewer with the interface notes, the specification and the RTL of releases 1.1 and 2.0, working the cases by edge times (RS-1 to RS-4). The fix itself was then read before it was placed by one more reviewer who had no part in it, given the interface notes' Resets section, the specification's reset design and the patch, who worked the overlap orders and lengths through it by reading, arithmetic and a random sweep of its own (R21-1 to R21-5).

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - OP-1
     - Back-to-back 96-byte frames with a 10-byte delete at byte 14 overflow a 63-byte hold, so every frame costs a third cycle (about 710 beats per 1,000 cycles).
     - high
     - The realigner holds up to 127 bytes and pops the next frame's first beat during the flush cycle. The count and the pop close in one port cycle.
     - Bench run ``workload`` with deletes (figure ``rx_beats_per_kcycle``); placed timing of the count-to-pop path
   * - OP-2
     - UDP length set from 966 to 500 in correct mode: the receiver checks 500 bytes, but no sum was split there, so the corrected checksum is wrong.
     - high
     - The checksum unit sits after the parser's delay line and sums up to the coverage end that the edited length implies.
     - Bench run ``review``: UDP length and IPv4 total length set lower and higher, correct and stale, against the model
   * - OP-3
     - The latency table left out the prefetch entry, the realigner control and the MAC's edge, and a delete in beat 0 needs beat 1. Worst case 15.2 cycles against 14.
     - high
     - Descriptor pushed on the same edge as the last write, shift copies loaded at pop, prefetch FIFO passes through when empty. The table is rederived edge by edge (11, or 12).
     - Bench run ``latency`` at the worst phase, with and without a delete in beat 0 (figure ``egress_latency_cycles``)
   * - OP-4
     - Outer UDP checksum 0 with an insert in correct mode turns into a non-zero value, and a computed 0x0000 reads as no checksum.
     - medium
     - A received zero UDP checksum is absent and stays zero in both modes. A computed 0x0000 is sent as 0xFFFF.
     - Bench run ``review``: zero outer checksum with edits, and a frame whose corrected checksum is 0xFFFF
   * - LIM-1
     - A 20,000-byte frame, or one whose ``rx_last`` never comes, fills the buffer with no descriptor, and ``rx_ready`` stays low for good.
     - high
     - Frames over 9,216 bytes are dropped whole with ``rx_ready`` high, and the write pointer rewinds.
     - Bench run ``review``: 9,216, 9,217, 16,384 and 16,385 bytes, and a long frame without ``rx_last`` followed by a reset
   * - LIM-2
     - The MAC holds ``tx_ready`` low under one-beat frames. The descriptor FIFO fills while the buffer has space, and descriptors in flight are lost.
     - high
     - A beat is admitted only while both the buffer and the descriptor credits cover everything in flight to the write.
     - Bench run ``review``: ``tx_ready`` low for a long time under one-beat frames, then released
   * - LIM-3
     - A one-sided reset that zeroes a Gray pointer changes several bits at once, or overwrites a jumbo that the MAC has paused.
     - high
     - One-sided resets flush by a four-phase handshake. Pointers move by one step and are zeroed only while both domains are in reset. ``rx_ready`` rises after the acknowledge.
     - Bench runs ``gen_reset`` and ``port_reset``: each reset alone in mid-traffic, the MAC paused mid-jumbo, a two-cycle port reset, an access in the first cycle after each reset
   * - LIM-4
     - Port reset while the generator side has taken 50 of 144 beats: beat 54 is parsed as a new frame, perhaps as a configuration packet.
     - high
     - ``rx_port`` keeps a frame-in-progress flag through the flush and drops the rest of the open frame up to ``rx_last``.
     - Bench run ``port_reset``: port reset in mid-frame with a payload that looks like a configuration packet
   * - LIM-5
     - A reset that falls 300 ps into a cycle leaves a flopped ``rx_ready`` high to the next edge, and a beat is lost.
     - medium
     - ``rx_ready`` and ``tx_valid`` are gated after their flops by the raw reset pin. The integration notes say that the MAC drops an open frame on ``port_rst_n``.
     - Bench runs ``gen_reset`` and ``port_reset``: each reset asserted in mid-cycle during a transfer
   * - BUD-1
     - The plan's 19,000 flops do not fit in 7,300 um2 of cells.
     - high
     - Estimate raised to about 10,000 um2 and the outline recomputed from the first synthesis.
     - First synthesis count in runs/; the floorplan check's utilization over the L-shaped core
   * - BUD-2
     - Three rule macros along a 103 um quadrant with pins facing north need 126 um, and pin edges faced a neighbour's back.
     - medium
     - Unrotated row at the west end of the south edge, 4 um channels at each pin edge, the write bus north of them.
     - Floorplan check (orientation and channels); congestion map at the rule macros
   * - BUD-3
     - A jumbo then 64-byte frames at line rate: 16 descriptors hold only 16 frames, so ``rx_ready`` falls for about 140 ns.
     - medium
     - The throughput figure is defined with a MAC that is always ready, the 16-frame limit is specified, and the bench checks that a line-rate MAC is never starved while a complete frame is stored.
     - Bench runs ``workload`` and ``linerate``
   * - R2-1
     - One 9,216-byte frame and twenty 60-byte frames per round with the MAC at line rate: the short frames fill the 16 entries and the MAC idles, under 65% of line rate.
     - medium
     - Not fixed in releases 1.0 and 1.1. About 140 entries of the present descriptor would cost some 40,000 flip-flops. The limit is specified and the case is listed as open there. Release 2.0 (the derivative) holds 256 entries in macros and removes it.
     - Bench run ``linerate`` measures the fraction of line rate; on the derivative, run ``throughput`` (figure ``line_rate_permille``)
   * - R2-2
     - A port reset during a jumbo loses the remaining beat count, so 143 buffer beats stay allocated and the next jumbo never fits.
     - high
     - The committed buffer write pointer crosses as handshake-qualified data in every flush, and the port side steps its read pointer up to it.
     - Bench run ``port_reset``: port reset after two tx beats of a jumbo, then four jumbos back to back
   * - R2-3
     - A reset asserted just before an edge reaches pointer bits at different times and corrupts a pointer that must survive the reset.
     - high
     - Assertion is synchronized as well as release for all synchronously reset logic. The raw pins act only at the ``rx_ready`` and ``tx_valid`` gates.
     - Structure of ``reset_sync``; the crossings check of the reset scheme
   * - R2-4
     - After a generator reset in mid-frame, a generator that restarts with a new packet loses it to the surviving frame-in-progress flag.
     - medium
     - The generator restarts at a frame's first beat after ``gen_rst_n``. The flag is cleared by a generator reset and kept only through the flush after a port reset.
     - Bench run ``gen_reset``: generator reset in mid-frame, then a configuration packet whose rule must edit the next frame of its stream
   * - R2-5
     - VXLAN over IPv6 with a zero outer UDP checksum and an insert in correct mode: the checksum becomes 0xFFD7.
     - medium
     - A zero UDP checksum is absent over IPv6 as well as IPv4.
     - Bench run ``review``: VXLAN and GENEVE over IPv6 with a zero outer checksum and an insert
   * - R2-6
     - An odd insert or delete moves every later byte to the other half of its 16-bit word, so an incremental correction is wrong.
     - high
     - The checksum unit keeps the sums before and after the edit point apart and byte-swaps the latter when the shift is odd.
     - Bench runs ``edits`` and ``review``: odd inserts and deletes with UDP and TCP checksums corrected
   * - R3-1
     - A 1-byte frame under a rule that pads to 70 bytes, with offset 96 and mask 0x0000FF00: a design that checks only the window limit and not the frame's end compares a zeroed byte, matches, and pads the frame. No bench run told the two apart.
     - medium
     - The design was right. The config run gained eleven frames of 1 to 3 bytes with masked bytes past their end, two of them controls that must be edited.
     - Bench run ``config``; the mutant that drops the frame-end term now fails it in both simulators
   * - R3-2
     - The parser's held copy of the match fields, used between a frame's first and second beat, can be replaced by the live rule output without any bench run failing.
     - low
     - None needed at the top: the rule macros change only on a read or a write, and neither can happen while a frame is open. The ingress unit bench's random rules now carry selection fields, so the unit bench catches it.
     - Ingress unit bench (574 of 3,886 frames fail on the mutant); the argument in ``tb/mutants.rst``
   * - R3-3
     - An enabled rule with byte 7 set to 0x01 and bytes 10 to 23 zero: one sentence of the interface notes said it applies, the reserved-bit rule said it does not.
     - low
     - The sentence now names the reserved bits too, and says that a rule written for the earlier definition with junk in those bits selects fewer frames or none.
     - Model unit tests of each reserved bit; bench run ``config``
   * - R3-4
     - The edit section said that every enabled rule makes its edit, also on a frame that its filters do not select.
     - low
     - Reworded to an enabled rule that selects the frame.
     - Model unit tests of the length window and the match
   * - R3-5
     - The RTL freeze, the data flow and the run records did not show the new selection logic or the reason for the change.
     - low
     - The specification names the freeze commit and where selection happens; run r09 records the change with the reason from sign-off's report.
     - Run record r09
   * - R3-6
     - The ingress unit bench fails under Verilator with a delay line mismatch, before and after the change, and passes in the other simulator.
     - low
     - Verilator takes the stimulus that the bench writes at a gated clock's edge a cycle late. The unit bench runs in the other simulator only, as the tools notes state.
     - Tools notes, section Unit testbenches; the top-level bench drives its inputs away from the edge and runs in both
   * - R4-1
     - A one-beat frame whose first beat is in the first stage one cycle ahead of a suspend packet must still be edited. Every frame that the 1.1 config run put ahead of a packet was 80 to 200 bytes long, so its rule was decoded two or more cycles ahead, and a design that shows the flag in the packet's own cycle passed.
     - medium
     - The design was right: the frame is decoded in the packet's cycle and reads the old flag. The 1.1 config run gained 60-byte frames right ahead of a suspend and of a resume, flagged back to back.
     - Bench run ``config`` of release 1.1 (items 882 to 890); the mutant that shows the flag early fails at items 885, 888 and 890
   * - R4-2
     - Configuration packets accepted before ``rx_ready`` falls on a port reset must take effect, and no run handled a packet during the drain after the reset. A design that pops such packets without effect passed.
     - medium
     - The design was right. The 1.1 config run gained a port reset on the beat of a one-beat frame followed by two bursts of packets back to back, in orders in which the loss of any one packet shows in a later frame; the vector generator refuses a burst with a packet whose loss cannot be seen. Which packet lands in the drain depends on the clock phase, and the bench does not count them.
     - Bench run ``config`` of release 1.1 (items 904 to 968); the mutant fails at items 928 to 930 and 965 to 968
   * - R4-3
     - A suspend decode that is not tied to a configuration packet would suspend on any first beat with 0x03 in byte 14, and, since the first stage's data register has no reset, apply the last suspend again after a generator reset. Neither a generator reset right behind a suspend nor a two-beat 0x88B5 frame carrying opcode 0x03 was in the run.
     - medium
     - The design was right. The run gained a generator reset with no beat between it and a suspend, then a rule write and a frame that must be edited, and a two-beat 0x88B5 frame with opcode 0x03 and byte 16 = 0x01 under a truncate rule, which is an ordinary frame.
     - Bench run ``config`` of release 1.1 (items 895 to 902); the mutant fails at items 896, 897 and 902
   * - R4-4
     - The integration notes gave release 1.0's 25,025 registers on the ``gen_clk`` chains; the ECO adds the suspend flag to chain 0.
     - low
     - The scan table gives release 1.1's chains, 25,026 registers on ``gen_clk``, with chain 0 at 2,086, and says what changed from release 1.0.
     - ECO's chain file; scan shift run on the ECO's netlist
   * - R4-5
     - A 17-byte suspend packet whose keep bus has junk above byte 17 is well formed, and no case had it.
     - low
     - The design was right, since it reads keep bits 16 to 0 alone. The run gained that packet.
     - Bench run ``config`` of release 1.1 (items 891 to 894); a mutant that refuses junk keep fails at item 892
   * - D-1
     - With the Gray write pointer moved one ``gen_clk`` edge after the macro write and only one cycle counted for the read, the first beat leaves 14.06 port cycles after the write, 15.06 with a delete in beat 0, against 14.
     - high
     - Pointer and macro write on the same edge; the macros are given the head address in every port cycle, so the entry register loads on the edge after the synchronized pointer; only the bank multiplexer stands before that register. The specification's table gives 12 and 13.
     - Bench run ``latency`` on the derivative over all 16 phase bins, with and without a delete in beat 0 (11 and 12, limits 12 and 13); specification, Release 2.0, Latency
   * - D-2
     - Entry macros turned by 90 degrees are 33.6 um wide each and their M4 supply bars run parallel to the M5 straps; unrotated in a row along the northwest quadrant's south side they block M1 to M4 over the crossing of the buffer's 512-bit read data.
     - medium
     - Unrotated only, between the builder and the egress reader, clear of the buffer read path, tried with a global route before the RTL freeze.
     - Floorplan check (entry macros' orientation, channels and distance from the read crossing); global route overflow and congestion map of each placement tried (run r19)
   * - D-3
     - The macro clock script grouped clock pins by net and master, so the entry macros joined the frame buffer's groups and their driver and leaves landed in the notch, with leaf wires of 60 to 95 um.
     - medium
     - The entry macros get their own clock group, driver and leaves; every inserted clock buffer lies inside the core.
     - Skew measurement of each domain with the macro pins, and the layout check that no cell lies in the notch, on the derivative's final layout (run r19)
   * - D-4
     - A line-rate window opened at the first ``rx`` beat takes in the first jumbo's store-and-forward fill and reads 927 permille against 998.
     - low
     - The window runs from the first frame's first transfer on ``tx`` to the start of the last frame, as the bench measured it before.
     - Bench run ``throughput`` on the derivative (``line_rate_permille`` 1000) and its failure on release 1.1's RTL (648)
   * - RS-1
     - ``port_rst_n`` low 90.0 to 101.2 ns and ``gen_rst_n`` low 100.6 to 110.0 ns (``gen_clk`` edges at whole ns, ``port_clk`` at 100.346 + 0.941 k ns), one frame sent before: only the ``gen_clk`` edge at 101.0 ns sees both pins low, so only the generator side zeroes its pointers and the flush steps across the wrap (529 port cycles to reopen). The mirror (gen 90.0 to 101.4, port 101.1 to 120.0 ns) zeroes the port side only.
     - high
     - Release 2.1: the generator side decides and the port side loads its pointers from the generator side's in every flush, so no flush steps an entry or beat; the erratum E-1 gives releases 1.0 to 2.0 their integration rule.
     - Release 2.1 bench, ``gen_reset`` and ``port_reset`` runs: both cases and a sweep of each edge order from 5 ps to 7.3 ns, passing on 2.1 (17 to 21 port cycles); ``make LEVEL=fault_injector_deep_eco1 reset-runs-bad``: RS-1's reopening fails on release 2.0's RTL (runs r25, r26, r27)
   * - RS-2
     - Two effects seen outside the repository: ``rx_ready`` rising again while ``port_rst_n`` is low, and frames without their rule on releases 1.0 and 1.1.
     - high
     - Traced in run r25 before the fix. The first is the released benches' own bookkeeping (fixed in every bench). The second was not reproduced in run r25's overlaps; it comes from a generator reset that follows a port reset's release by 1 to 6 ns, with a few beats waiting, on releases 1.0 and 1.1 (erratum E-5). Release 2.0 does not show it, and release 2.1 answers only a fresh request.
     - Run r25; the late port resets of the 2.1 bench's ``gen_reset`` run; the released benches' 12 runs after the fix; ``make lp-flush-gap-sim-bad`` and ``lp-flush-gap-sweep`` (run r32)
   * - RS-3
     - Crossing pointers left unreset: both resets held 8 ns at power-up leave them unknown, and the flush's exit, the egress state, ``rx_ready`` and ``tx_valid`` go unknown.
     - medium
     - Not taken: every crossing pointer keeps its reset, so both sides are zeroed at power-up and the flush loads zero.
     - Four-state reset run on release 2.1's RTL (``make LEVEL=fault_injector_deep_eco1 reset-sim``); the 2.1 bench's 12 runs in the four-state simulator, with joint resets in ``gen_reset``; equivalence of the ECO's final netlist to that RTL
   * - RS-4
     - A rule of "never overlapping" with no gap: a controller that releases one reset and asserts the other on one edge with 5 ps of skew gives RS-1's outcome.
     - low
     - The erratum E-1 states a separation of at least one cycle of the slower clock, or both together for 8 cycles.
     - Erratum E-1 in the release history and the integration notes; ``make LEVEL=fault_injector_deep_eco1 reset-runs-erratum``: resets 1.0 ns apart and 8 ns together, passing on release 2.0's RTL
   * - R21-1
     - ``port_rst_n`` low 0 to 2.5 ns and ``gen_rst_n`` low 6.1 to 8.1 ns from a ``gen_clk`` edge, port edges 0.606 ns later: the port side answers the flush request that the generator reset has withdrawn, with an acknowledge that the generator side misses, and the generator side's own request is never answered, so ``rx_ready`` stays low until the next reset. Seen in 12 of 4,800 idle offsets at each of 2.0 and 2.05 ns, and on release 2.0's RTL.
     - high
     - ``flush_control`` answers only a request that it has seen low since its last reset indication (``request_armed``); erratum E-2 for releases 1.0 to 2.0 (every reset held for 8 cycles of the slower clock).
     - Release 2.1 bench, ``port_reset`` run: the idle case and a sweep of generator resets of 2.0 and 2.05 ns after a port reset, passing on 2.1 and failing on release 2.0's RTL and on the fix without ``request_armed``; the ``erratum`` run with 8 ns resets on release 2.0's RTL
   * - R21-2
     - Release 2.0's sign-off configuration lists ``u_descriptor_store.read_gray`` and ``u_frame_buffer.read_gray`` as Gray pointers moving one step at a time, and in release 2.1 both jump once at the flush's load.
     - medium
     - Release 2.1's configuration gives both a crossing entry of their own: still two-flop synchronizers, moving one step at a time except once in a flush, with the handshake as the reason that the jump is never used.
     - Sign-off's crossing check on release 2.1
   * - R21-3
     - The specification said the acknowledge rises two port cycles after the load; ``u_frame_buffer.read_gray`` follows the buffer read pointer one edge later, so the margin there is one cycle.
     - low
     - Reworded: both Gray copies settle before the acknowledge rises, and the generator side admits only after the acknowledge falls.
     - Specification, Release 2.1
   * - R21-4
     - After a port-side zero the read position keeps the buffer read pointer's old value, and the pointer steps towards it while the port side waits for the request.
     - low
     - None: the generator side admits nothing then and the flush's load overrides it; stated in the specification.
     - Overlap cases 69 to 76 of run r25 in the 2.1 bench's ``port_reset`` run
   * - R21-5
     - The specification's older text still described the stepping flush and the never-zeroed pointers without saying they belong to releases 1.0 to 2.0.
     - low
     - Marked as releases 1.0 to 2.0, with a pointer to the release 2.1 section.
     - Specification, Clocks and resets
   * - LP-1
     - Entry read gate opened only when the presented address changes: the store is drained on the workload, so the macros sample address A before entry A is written, the gate stays closed while the address holds, and the prefetch FIFO loads the stale word. Frame N leaves with frame N-256's count and edit, or with unknown bits after power-up. After 2.1's flush load the fetch pointer names an entry still to be written, so the read at the load is stale as well.
     - high
     - The read gate of the bank under the fetch address stays open while the store is drained, on a fetch, at the flush's load and the cycle after it, and in either reset (``read_again`` in ``descriptor_store``). Gating to the cycle after the synchronized pointer moves was rejected: one more port cycle of latency, at the bench's limit of 14.
     - The locked release 2.1 bench on release 2.2's RTL (``make LEVEL=fault_injector_low_power bench``) and on its synthesized and final netlists (sign-off's gatesim), the latency run over all 16 phase bins; the four-state reset run on 2.2 (``make reset-sim``); ``make lp-sim-bad``: the plan's first gate (``lp/bad/first_entry_gate.patch``), which the workload run refuses at its first frame and the four-state reset run with no frame after the power-up reset
   * - LP-2
     - The macro clock stage takes every macro clock pin off its net and feeds it from the nearest ungated branch, so as released it would leave all nine gates driving nothing and power at 280.9 mW. With one gate per buffer bank the lower bank's driver and leaves, placed two rows above the group's top macro, land inside the upper bank's footprint.
     - medium
     - The stage groups a gated pin by its gate's clock and takes the gate's output as its group's source. Both banks' gates and leaves stand above the stack, the upper bank's leaves keep their matching buffer, and the two banks share one chain on each clock.
     - ``make lp-gate-check`` on the final layout (every macro clock pin through its gate, every gate to the right clock port) and ``make lp-gate-check-bad`` (release 2.1's layout and one rewired pin refused); skew per domain with macro pins (``make skew``, 80 ps); the placement checks of ``make layout-checks``; sign-off's ``macro_power_mw`` and ``power_mw`` against release 2.1's
   * - LP-3
     - The plan's fallback for the buffer's read gates assumed that the read enable lies on the pop's one-cycle loop. It does not: the read decision comes from registered credit counts. The fallback as worded (a frame to read, decided a cycle ahead) misses the first read of a frame whose entry arrives while the beat FIFO is full, and the old frame's last beat leaves as the new frame's first.
     - low
     - The read gates open on the egress reader's ``buffer_read_enable`` and the bank bit of the read address, both registers. No fallback.
     - The locked release 2.1 bench on release 2.2 (``stalls`` and ``buffer_full`` runs with a paced MAC); the gating checks at SS in sign-off's slack check
