Release history
===============

Releases 1.0 to 2.2 of ``fault_injector`` were signed off as this history gives them, and are built as they were at commit 3a1b3b7, the last before their mends. Releases 1.0.1, 1.1.1, 2.0.1, 2.1.1 and 2.2.1 replace them, each with its release's ports, pins, outline and grid, and fix errata E-3 to E-7 (section Releases 1.0.1 to 2.2.1). Release 2.1 fixes E-1 and E-2. The README gives the results of the mended releases. Release 1.0's final layout is pictured in ``runs/layout.png`` (run r14, M6 to M9 shown) and the ECO's cells and nets in ``runs/layout_eco1.png`` (run r17).

Erratum E-1: overlapping resets (releases 1.0, 1.1 and 2.0)
-----------------------------------------------------------

Each side of these releases zeroes its crossing pointers while its own synchronized reset and its synchronized copy of the other reset pin are both low, so a short overlap of ``gen_rst_n`` and ``port_rst_n`` can be seen by one side and missed by the other. Run r25 reproduced and traced it. Release 2.1 fixes it (specification, Release 2.1).

- Failing case (review case RS-1). ``port_rst_n`` low from 90.0 to 101.2 ns and ``gen_rst_n`` low from 100.6 to 110.0 ns, with ``gen_clk`` edges at whole ns and ``port_clk`` edges at 100.346 + 0.941 k ns, and one frame sent before. Only the ``gen_clk`` edge at 101.0 ns sees both pins low, so only the generator side zeroes its pointers, and the flush steps the port side's pointers across the wrap.
- What the chip sees. ``rx_ready`` stays low for up to 530 ``port_clk`` cycles after the later release, against 300 for either reset alone, on every release (r25, cases 0, 27, 40, 69 and others). Nothing is lost or duplicated, and the link then works normally. On release 2.0 a port reset of two or three cycles that overlaps a longer generator reset also sends frames that were never offered, without bound, and leaves ``tx_valid`` unknown in a four-state view (r25, case 79).
- Integration rule. Assert both resets together for at least 8 cycles of the slower clock (8 ns of ``gen_clk``), in any order of the four edges, as at power-up, or keep them apart by at least one cycle of the slower clock (1.0 ns) from the release of one to the assertion of the other. Each side takes both pins from first synchronizer stages clocked on the same edge, and a pin that changes inside a stage's sampling window, some tens of ps wide, may be taken either way. One cycle apart, no edge of either clock can take both pins as low. Eight cycles together hold several edges of each clock, so both sides zero and the zero has crossed before either side leaves its reset. The review found that a rule of "never overlapping" without a gap is not enough (RS-4): 5 ps of skew between one release and the other assertion can put an edge inside both windows.
- Covered by the 2.1 bench's cases at a gap of 1.0 ns in each order, which pass on release 2.0's RTL (r25, cases 2 and 3), and on the RTL of releases 1.0 and 1.1 (r25).

Erratum E-2: a short reset during a flush (releases 1.0, 1.1 and 2.0)
---------------------------------------------------------------------

The port side answers any flush request that it sees while a flush is pending, and a request that a new reset has already withdrawn can still be in its synchronizer. Review finding R21-1 found it, and release 2.1 fixes it (specification, Release 2.1).

- Failing case. ``port_rst_n`` low from 0 to 2.5 ns after a ``gen_clk`` edge, ``gen_rst_n`` low from 6.1 to 8.1 ns, ``port_clk`` edges 0.606 ns after the ``gen_clk`` edges. The port side answers the port reset's request after the generator reset has withdrawn it, clears its pending flush, and never answers the generator side's new request. A port reset of 2 cycles during a flush has the same effect.
- What the chip sees. ``rx_ready`` stays low until the next reset, and no frame is taken. It needs a reset of about 2 ns, the shortest that the interface notes allow, at one of a few phases. The sweep of run r26 found 15 stuck cases of 4,820 at 2.0 ns, 9 at 2.05 ns, 3 at 2.1 ns and none from 2.15 ns up, and none in 14,460 cases with 8 ns resets.
- Integration rule. Hold every reset for at least 8 cycles of the slower clock (8 ns). The withdrawn request then leaves the port side's synchronizer before the port side sees the reset end. E-1's separation does not avoid this fault.
- Covered by the 2.1 bench's ``erratum`` run, whose 8 ns resets during a flush pass on release 2.0's RTL (``make LEVEL=fault_injector_deep_eco1 reset-runs-erratum``).

Erratum E-3: span lengths and L4 coverage in correct mode (releases 1.0 to 2.1)
-------------------------------------------------------------------------------

Three faults of the header parser's span and coverage stage and the descriptor builder, each against the interface notes, Edits. Release 2.2 fixes them but for a pad (erratum E-7), and releases 1.0.1 to 2.1.1 fix all three (specification, Mends).

- Span starts. An insert at the first byte of the 802.3 data or of the IPv6 payload, or a pad from there, leaves that length unchanged, because every span's start is taken as outside it. An insert of 4 bytes at L4 start on an 82-byte IPv6/UDP frame keeps payload length 28 (should be 32), and at L3 start on a 34-byte 802.3 frame keeps length 20 (should be 24); over TCP the checksum misses the grown bytes. The edits run's vectors hold eight such frames, and each release's edits run misses on them (the open list of ``signoff/pending``).
- TCP over IPv6 with the IPv6 header's first byte deleted. The TCP checksum ends at the received payload start plus the payload length, ``count`` bytes short of the packet that starts at the delete position, while the pseudo-header carries the full TCP length. A 374-byte frame with the payload length set to 40 and 1 byte deleted at L3 start gives 0xA083 (should be 0xC482).
- Wrapped lengths. When an insert carries a length past 0xFFFF, the length is written wrapped but the L4 checksum covers the unwrapped span (a 542-byte IPv4/UDP frame with UDP length 0xFFE0 and 64 bytes inserted at L4 payload). The same for a pad is erratum E-7.
- Integration rule. In correct mode, a rule that inserts or pads at L3 start over 802.3 or at L4 start over IPv6 leaves that length stale, and a rule that deletes the IPv6 header's first byte of a TCP packet, or carries a length past 0xFFFF, leaves the L4 checksum wrong. The test port's software must not count on those fields for such rules.
- Covered by the edits run (every release), ``make length-rules`` and ``make length-rules-bad``, which must fail on each level's sources without the mend, and ``make edits-bad`` on releases 1.0.1 and 1.1.1, whose edits run must miss frame 207 without their own parser's mend.

Erratum E-4: a reset of two cycles can reopen the link for one edge (release 2.1)
---------------------------------------------------------------------------------

The link enable is the reset pin ANDed with its own two-flop synchronized copy. When the copy's first stage takes the fall of a reset of exactly two cycles one edge late, the copy falls only after the pin has risen again, so ``rx_ready`` or ``tx_valid`` is high at the first edge after the release while the domain's logic is reset at that edge or the next.

- Failing case. ``gen_clk`` edges at whole ns plus 0.5, one-beat frames back to back, MAC always ready; ``gen_rst_n`` falls 5 ps before the edge at 603.5 ns and rises 2.000 ns later, and the first stage keeps its old value for that edge. The beat taken at 605.5 ns never leaves on ``tx``. On the port side, ``port_rst_n`` low for 1.882 ns with the MAC stalled lets the MAC take the cut frame at the first edge after the release.
- Integration rule for release 2.1. Hold every reset for at least 3 cycles of its own clock. The synchronized copy then falls before the pin rises, even with a late first stage, so the link stays shut until the logic has been reset (run r32). Releases 1.0 to 2.0 require resets of 8 cycles and are not affected. Releases 2.1.1 and 2.2 fix it.
- Covered by ``tests/reset/link_gate_tb.sv`` (``make link-gate-sim``), which ``make link-gate-bad`` runs on the level's sources without the mend, where it must fail.

Erratum E-5: a generator reset soon after a port reset's release (releases 1.0 and 1.1)
---------------------------------------------------------------------------------------

The port side answers any flush request that it sees while a flush is pending (as in E-2). After a port reset the generator side raises the port reset's request and withdraws it a cycle later when its own reset arrives, and the port side still runs that flush: the egress reader loads its read position from the committed pointer and steps the buffer read pointer there while the stale entries are hidden, and the entries are then read against the moved pointer. It fails when the discard state ends in the cycle in which the generator reset's own request arrives, which needs a few beats (about 3 to 8) waiting in the buffer at the port reset.

- Failing case. ``port_rst_n`` low for 19.6 ns, ``gen_rst_n`` falling 1.0 to 2.0 ns after its release and low for 8.3 ns, frames flowing both ways, the MAC stalled for 12 to 28 port cycles before the port reset. The flush gap run fails 41 of its 480 runs on each release.
- What the chip sees. Frames sent before they could have been written, frames that were never offered (often starting with a beat of another frame), frames with another frame's edit, and ``rx_ready`` stuck low or a frame missing until the next reset. This explains review case RS-2's frames without their rule.
- Integration rule for releases 1.0 and 1.1. E-1's separation of one cycle does not avoid it: the sweep (``make flush-gap-sweep`` at commit 3a1b3b7) fails 3, 7 and 3 of 96 runs at gaps of 2.5, 4 and 6 ns, and none at 8 or 40 ns. After a port reset, keep ``gen_rst_n`` high until ``rx_ready`` has risen, when no flush is pending.
- Release 2.0 answers the withdrawn request too, but its egress reader leaves the discard state only once no entry is pending, so that flush waits for the generator reset's request and drops the stale entries. None of its 480 runs fails, nor do those of later releases.
- Releases 1.0.1 and 1.1.1 fix it with release 2.1's flush (``mend/flush_1.patch``): in every flush the port side loads its buffer read pointer and its entry read pointer from the generator side's, and answers only a request that it has seen low since its last reset. ``make flush-gap-sim`` passes all 480 runs on both, and ``make flush-gap-sim-bad`` must fail on each without the patch.

Erratum E-6: the hand-off rule script does not run on its own (releases 1.0 to 2.1)
-----------------------------------------------------------------------------------

The rule script handed off with the views was a copy of the flow's own, which reads the flow's clock trunk setting, sources the tools' clock routing hook, and gives the padding command master objects where OpenROAD takes names. Sourced with only ``notch_width`` and ``notch_height`` set, it stops at the padding command (DPL-0039).

- Integration rule. Use the rule script of releases 1.0.1 to 2.2.1 or 2.2, which ``scripts/rules_view.py`` writes from the flow's and which runs with those two variables alone. Its rules are those of every release.
- Covered by ``make rule-view-check`` and ``make rule-view-check-bad``, which sources the flow's own script and must fail.

Erratum E-7: a pad that wraps a corrected length (releases 1.0 to 2.2)
----------------------------------------------------------------------

When a pad carries a corrected UDP length, IPv4 total length or IPv6 payload length past 0xFFFF, the length is written wrapped, and the L4 coverage must end at the wrapped end, which can lie inside the received frame. That end depends on the frame length, which the ingress pipeline learns only at the last beat, after the beats ahead of the end have been summed, so these releases sum every received byte.

- Failing case. A rule for stream 3 with correct mode, field 0, pad to 1,142 bytes, and a 542-byte IPv4/UDP frame on stream 3 whose UDP length reads 0xFF40, its other lengths and checksums consistent. The frame leaves with 1,142 bytes and UDP length 0x0198 (right) and UDP checksum 0x4D71, the sum over all 508 received UDP bytes, where 0x7930, the sum over the 408 bytes that the written length covers, is right.
- Releases 1.0.1 to 2.2.1 fix it (specification, Mends). The ingress keeps the frame's sums at each beat up to beat 72, the descriptor builder sums each L4 level whose wrapped end lies inside the received frame up to the end's beat, and the egress reader reads that beat before the pop and adds its bytes before the end.
- Covered by ``make length-wrap-pad`` (17 frames: UDP and TCP over IPv4 and IPv6, both levels of a tunnel, the end at an odd byte, at the frame's last byte and among written fields), which ``make length-wrap-pad-bad`` runs on the level's sources without the mend, where it must fail from the first frame on, and by ``make length-wrap-beats`` (an end in each of beats 3 to 72). ``make length-wrap-latency`` holds the failing case and two more, each alone, to the bench's first-beat latency figure.

Releases 1.0.1 to 2.2.1
-----------------------

Each release that was handed off takes the mends of its errata, so that a chip on any of them sees the function of the interface notes. Release 1.0.1 is release 1.0 with E-3, E-5 and E-7 fixed, 1.1.1 is release 1.1 with the same, 2.0.1 is release 2.0 with E-3 and E-7 fixed, 2.1.1 is release 2.1 with E-3, E-4 and E-7 fixed, and 2.2.1 is release 2.2 with E-7 fixed. E-6 is fixed in all of them, since every level now writes its rule script as release 2.2 did. The specification gives each release's patches (Releases 1.0.1 to 2.2.1).

Every level is laid out from synthesis on its release's outline, macro placement, grid and pins (run r37), releases 1.1.1 and 2.1.1 included, which were ECOs on their release's routed database. A new layout is also a new clock tree, new scan chains and new port timing, which the integration notes give. The README gives each release's targets against its results, and which were signed off.

Release 2.1
-----------

Release 2.1 (``fault_injector_deep_eco1``) is a functional ECO of release 2.0 on 2.0's routed database. Both resets may overlap in any order and for any length, with the outcome that the interface notes give: in every flush the port side takes its crossing pointers from the generator side's, so the two sides cannot disagree, and it answers only a flush request that rose after its last reset. Its final layout is pictured in ``runs/layout_deep_eco1.png`` (run r26), and it is built with ``make LEVEL=fault_injector_deep deep-eco1-final``. Two checks of its bench that its own runs never tripped were seen to fail on bad inputs of their own (run r29, ``deep-eco1-sim-checks-bad``).

Release 2.1 against its targets. Run r27 is ``make signoff SIGNOFF_LEVELS="fault_injector_deep fault_injector_deep_eco1"`` on a checkout of commit ca211fd, which gave SIGNOFF PASS on release 2.0 (28 checks, figures equal to run r23's) and on release 2.1 (29 checks) and exited 0.

.. list-table::
   :header-rows: 1
   :widths: 20 28 34 18

   * - Target
     - Specification
     - Result
     - Run, commit
   * - Sign-off
     - SIGNOFF PASS on release 2.1 with 2.0 in one ``make signoff``, every own check passing
     - met: SIGNOFF PASS on both levels, make exit 0, every own check and bad case passing
     - r27, ca211fd
   * - Release run
     - ``--release`` passes
     - open: not run (the session's time went to the release sign-off)
     - none
   * - Overlapping resets
     - every order and length held to each reset's bounds; no flush steps over 256
     - met: 80 and 56 overlaps in the bench's reset runs pass in both simulators, reopening 17 to 21 port cycles after the later release (300 allowed); no flush steps an entry or beat
     - r26, r27, ca211fd
   * - Release 2.0 refused
     - the 2.1 bench fails on 2.0's RTL
     - met: RS-1 reopens after 529 cycles, stale frames, R21-1 stuck cases (``deep-eco1-sim-bad``, in CI)
     - r26, r27, ca211fd
   * - Errata rules on 2.0
     - a case at the stated separation passes on 2.0's RTL
     - met: 1.0 ns apart, 8 ns together, 8 ns resets during a flush (``deep-eco1-sim-erratum``)
     - r26, r27, ca211fd
   * - Generator reset bounds
     - 12 kept frames reached, paused least count 6
     - met: 12 and 6 in the ``gen_reset`` run
     - r26, 3b834be
   * - ECO goals
     - cells added, removed, moved; nets rerouted (from the cone)
     - met: 495, 245, 0 against 495, 245, 0; 1,128 nets against 2,218
     - r27, ca211fd
   * - Setup and hold
     - SS setup, SS/TT/FF hold, both modes
     - met: +38.4 ps setup at SS, +8.3 ps hold at FF (2.0: +51.9, +8.4)
     - r27, ca211fd
   * - Skew
     - 80 ps per domain with macro pins
     - met: 58.4 ps ``gen_clk``, 53.0 ps ``port_clk`` (sign-off's register skew 54.7 ps)
     - r27, ca211fd
   * - Rules of the mission
     - padding, no reserved track, clock nets on M6/M7, new flops in own-domain chains
     - met: 15,574 cells padded, tracks clear, 465 trunk nets on M6/M7; the new register in ``port_clk`` chain 11
     - r27, ca211fd
   * - Static IR drop
     - 2.5% per rail
     - met: 2.10% worst rail (estimate: the macros' power is not characterized)
     - r27, ca211fd
   * - Power
     - with the workload's activity
     - 280.9 mW at TT (estimate, as for IR drop)
     - r27, ca211fd
   * - Equivalence, scan, reset
     - final netlist equal to the patched RTL; 16 chains; four-state reset run
     - met: sign-off's proof and ours; shift through all 16 chains; reset run passes
     - r27, ca211fd
   * - Coverage and mutants
     - 90% of lines and branches
     - met: 99.86% lines, 99.17% branches; 96.7% and 90% of control mutants caught
     - r27, ca211fd
   * - Throughput, latency
     - line rate 998, jumbo mix 1,000, latency 14
     - met: 1000, 1000, 12
     - r27, ca211fd
   * - Outline and size
     - 73,330 um2; 100,000 cells
     - 73,323 um2 (release 2.0's); 91,836 cells synthesized, 110,478 in the final layout
     - r27, ca211fd

Release 2.0
-----------

Release 2.0 (``fault_injector_deep``) holds a frame entry for every buffer beat, in eight more two-clock macros, so up to 256 frames can wait and only buffer space holds ``rx_ready`` low. ``make signoff SIGNOFF_LEVELS=fault_injector_deep`` on a clean checkout of commit 59519dd built it from its sources and gave SIGNOFF PASS (run r23). Every own check passed there but the scan shift run on the final netlist, whose testbench forced each clock gate's enable pin and with it a net that the repairs share with a scan input. Commit e2140fd forces the gate model's own copy of the enable instead, and on r23's build all own checks then passed. Commit 4d0f7b0 adds that fix, the documents and the sign-off record to 59519dd and changes no build input, and the release run on it passed (run r24). It is built with ``make LEVEL=fault_injector_deep``, from ``deep/`` and the sources it shares with release 1.1.

The table gives each target against the figure measured then. Its picture is ``runs/layout_deep_cells.png`` (run r23).

.. list-table::
   :header-rows: 1
   :widths: 24 22 30 24

   * - Target
     - Specification
     - Result
     - Run, commit
   * - Sign-off
     - SIGNOFF PASS and every own check passing
     - met: SIGNOFF PASS on 28 checks, the lock among them; every own check passes on the same layout, the scan shift run after its testbench fix (below)
     - r23, 59519dd and e2140fd
   * - Release run
     - ``--release`` passes
     - met: SIGNOFF PASS on 29 checks, the record equal to r23's
     - r24, 4d0f7b0
   * - Outline
     - die area at most 73,330 um2, fixed at the RTL freeze
     - 283.77 x 258.39 um less a 139.752 x 126.9 um notch, 73,323 um2 of bounding box; 48.0% at start, 51.1% final
     - r23, 59519dd
   * - Line rate behind a jumbo
     - ``line_rate_permille`` at least 998 (ten rounds, MAC at line rate)
     - met: 1000; 648 on release 1.1's RTL, which the bad case refuses
     - r23, 59519dd
   * - Jumbo mix
     - ``jumbo_mix_beats_per_kcycle`` at least 1,000 (five rounds, MAC always ready)
     - met: 1000; 598 on release 1.1's RTL
     - r23, 59519dd
   * - First-beat latency
     - at most 14 port cycles, over all 16 phase bins
     - met: 12 in sign-off's figure; the bench measures 11, and 12 with a delete in beat 0, against its limits of 12 and 13 from the buffer write
     - r23, 59519dd
   * - Function
     - release 1.1's, with 256 stored frames
     - met: 12 of 12 bench runs in both simulators and on the gate netlist, with the generator reset's kept frames checked against the interface notes
     - r23, 59519dd
   * - Setup and hold
     - SS setup, SS, TT and FF hold, both modes
     - met: +51.9 ps setup at SS, +8.4 ps hold at FF
     - r23, 59519dd
   * - Skew
     - 80 ps in each domain, macro clock pins included
     - met: 58.4 ps on ``gen_clk`` and 53.0 ps on ``port_clk`` (sign-off's register skew 54.7 ps)
     - r23, 59519dd
   * - Clock trunks on M6 and M7
     - every clock net above the leaves
     - met: 465 trunk nets, none below M6 beyond 1 um of a pin
     - r23, 59519dd
   * - Reserved tracks, padding, SLVT
     - none used; one site each side; at most 35%
     - met: clear; 15,521 cells padded; 4.8% SLVT
     - r23, 59519dd
   * - Static IR drop
     - 2.5% per rail
     - met: 1.88% VDD, 2.10% VSS, at the frame buffer (estimate: the macros' power is not characterized)
     - r23, 59519dd
   * - Power
     - with the workload's activity
     - 280.9 mW at TT (estimate, as for IR drop)
     - r23, 59519dd
   * - Equivalence, scan, reset
     - final netlist equal to the RTL; 16 chains, none mixing clocks
     - met: sign-off's proof and our own; shift run through all 16 chains; reset run passes
     - r23, 59519dd and e2140fd
   * - Coverage and mutants
     - 90% of lines and branches
     - met: 99.57% lines, 98.74% branches; 96.7% of mutants and 90% of control mutants caught, the survivors those of release 1.0
     - r23, 59519dd
   * - Size
     - within the cell ceiling of 100,000
     - 92,018 cells synthesized (release 1.0: 97,301), 110,228 in the final layout without fill
     - r23, 59519dd

Closed for release 2.0: every sign-off check and every own check on its final layout, the throughput and latency goals, the review's findings (``doc/design_review.rst``, D-1 to D-4), and the hand-off views with their checks. The causes and fixes of the clock and hold misses of its first pass are in run r21. What is open, or holds only with a caveat:

- The macros have typical timing only and no layout. Every path through them, their power and the IR drop at them are estimates, and DRC and LVS take them as their LEF pins. DRC judges a sample of the die's windows.
- The bench measures line rate and jumbo mix in one run (``throughput``), because sign-off takes at most 12 bench runs and the derivative keeps every run of release 1.1.
- The three levels were signed off from clean checkouts in two runs on two commits (r22 on b2d3012, r23 on 59519dd), not in one ``make signoff``. Release 1.0's and the ECO's final DEFs were rebuilt with r17's hashes at commit 472a932, and no later commit changes a file that their layouts are built from. r22's clone stood outside the project's working folder, where sign-off could not find the locked limits, so its lock check was not applicable there.
- The derivative's copies of the units that release 1.1 changed repeat release 1.0's files apart from the change, and the entry store's pointer and synchronizer code repeats the descriptor FIFO's and the frame buffer's. Sharing them would change release 1.0's sources.
- Releases 1.0 and 1.1 keep the open items listed in their sections below, the ECO's four DRC windows that sign-off's draw has not judged among them (``signoff/pending``).

Three items that were open at release 2.0 were closed for release 2.1: the floorplan check checks the entry macros' bank and column order, the bench reaches 12 kept frames and the paused least count of 6, and the overlapping resets were traced (run r25) and fixed (errata E-1 and E-2 for release 2.0).

Release 1.1
-----------

Release 1.1 adds configuration opcode 0x03, which suspends and resumes every rule at once (``doc/interface.rst``, Configuration packets), as a functional ECO on the routed database of release 1.0. ``make signoff`` on a clean checkout of commit 9bd4909 built release 1.0 and gave it SIGNOFF PASS, then built the ECO on top of it and gave that SIGNOFF PASS as well, with every own check of both levels passing (run r17). The release run of the ECO (``--release``) passed too (run r18). ``make signoff SIGNOFF_LEVELS="fault_injector fault_injector_eco1"`` on a clean checkout of commit b2d3012 signed both levels off again (run r22). After release 2.1 changed their bench's bookkeeping and the specification, the same command on a fresh clone of commit 06677f4 signed both off once more, with every own check passing and their final DEFs' hashes kept (run r28).

How the ECO is built. The RTL and testbench change is ``eco/suspend.patch``, which the build applies to a copy of ``rtl/`` and ``tb/``. The patched RTL is synthesized, and the fan-in cones of the three registers that the change touches (the new suspend flag and two apply bits of the parser) are copied into the 1.0 routed database, using the layout's own nets where a cone net is proved equal to one. The eight gates that the patch leaves dead are swept, and the 22 new gates and the new scan flip-flop are placed with every other cell locked, and only the nets that they touch are routed again (``flow/eco1.tcl``). Sign-off's frozen table holds the ECO to the 1.0 database: ports, pins and their order, outline, placement, the clock tree and the M8, V8 and M9 supply layers are unchanged, apart from the swept gates and the new register, each listed with its reason. The ECO's goals are 23 cells added, 8 removed, none moved and at most 112 nets routed again; it adds 23, removes 8, moves none and changes 89 nets (run r17, commit 9bd4909).

Release 1.0 is still built, byte for byte, by ``make final``: its RTL and constraints are unchanged, r17 rebuilt its final DEF with the same hash as r14, and r19 and r21 rebuilt both the 1.0 and the ECO's final DEF with r17's hashes after the flow scripts gained the derivative's cases. It lacks the suspend opcode: there, a packet with opcode 0x03 is malformed and discarded.

Release 1.1 against its targets (runs in ``runs/``):

.. list-table::
   :header-rows: 1
   :widths: 24 22 30 24

   * - Target
     - Specification
     - Result
     - Run, commit
   * - Sign-off of the ECO
     - SIGNOFF PASS on both levels, and at a release
     - met: 1.0 and 1.1 pass from a clean checkout; the 1.1 release run passes
     - r17 (9bd4909), r18 (da464a0)
   * - Frozen layout
     - ports, pins, pin order, outline, placement, clock tree, M8, V8 and M9 of 1.0
     - met: no change but the 8 swept gates and the new register
     - r17, 9bd4909
   * - ECO size
     - the patch's cone: 23 cells added, 8 removed, 0 moved, at most 112 nets rerouted
     - 23 added, 8 removed, 0 moved, 89 nets
     - r17, 9bd4909
   * - Function
     - suspend and resume as the interface notes specify
     - met: 12 of 12 bench runs in both simulators, the 1.1 config run compared with the model; it fails on the 1.0 RTL
     - r17, 9bd4909
   * - Equivalence
     - the ECO's final netlist equal to the patched RTL
     - met (sign-off's proof and our own)
     - r17, 9bd4909
   * - Setup and hold
     - as release 1.0
     - met: +32.7 ps setup at SS, +4.8 ps hold at FF
     - r17, 9bd4909
   * - Slew, clocks, skew, IR drop, power
     - as release 1.0
     - met, with 1.0's figures: worst slew 0.297 ns, clock slew 33.5 ps, skew 45.9 / 56.0 ps, IR 1.88% / 1.25%, 210.8 mW
     - r17, 9bd4909
   * - Scan
     - the new register a scan flip-flop in a chain of its own clock
     - met: chain 0 (``gen_clk``) grows to 2,086; shift run through all 16 chains of the ECO netlist passes
     - r17, 9bd4909
   * - Coverage and mutants on the patched RTL
     - 90% of lines and branches
     - 99.55% lines, 98.70% branches; 29 of 30 and 18 of 20 mutants caught, the survivors those of 1.0
     - r17, 9bd4909
   * - DRC of the ECO's windows
     - every window that the ECO touches judged
     - open: sign-off's draws judged 45 of the 49 windows, all passing; the four at the southwest corner, with almost no wiring, are drawn at 1.3% to 4.8% a draw and were in none of 29 draws; our own DRC of all 49, before and after the ECO, finds no broken rule
     - r17 (9bd4909), r20 (GDS of 9bd4909), r21

What is closed for release 1.1: every sign-off check on both levels, the frozen table and the ECO's goals, the bench with the review's cases (``doc/design_review.rst``, R4-1 to R4-5), equivalence, timing, the views and their checks, scan and the reset run. What is open, or holds only with a caveat:

- Not every DRC window that the ECO touches has been judged by sign-off's DRC, which draws a fifth of the die's windows a run: 45 of 49 after the ECO run's own draw and seeds 2 to 10, 12 to 14 and 29 (runs r17 and r20), which list the windows and the draws. The draw weights each window by its signal wiring, and the other four, at the die's southwest corner, hold almost none: each has a chance of 1.3% to 4.8% a draw (run r21, ``scripts/drc_window_chance.py``), and none was in the 29 draws. The miss stands in ``signoff/pending`` as a fault of the command. Run r18 ran with that list empty, before the row was added. Our own DRC (``make eco1-drc``) judges all 49 by the difference that the ECO makes, which is no substitute for sign-off's.
- The bench shows that packets are handled in the drain after a port reset only by the frames after it; it does not count them, and which packet lands there depends on the clock phase.
- Everything listed as open for release 1.0 below holds for 1.1 too.


Release 1.0
-----------

Release 1.0 was signed off by ``make signoff`` on a clean checkout of commit 126111a (run r14, SIGNOFF PASS on all 28 checks that apply) and by its release run on commit 74be927 (run r15). After the release run, commit 6018ed1 moved the ECO rounds' placement step into one procedure shared with the slew round; the final DEF and netlist stayed byte-identical. Runs r17 and r22 signed release 1.0 off again from clean checkouts of commits 9bd4909 and b2d3012. The RTL of release 1.0 is frozen at commit 8060104. The table gives each target against the figure measured then.

.. list-table::
   :header-rows: 1
   :widths: 24 22 30 24

   * - Target
     - Specification
     - Result
     - Run, commit
   * - Setup, both clocks
     - ``port_clk`` 0.941 ns, ``gen_clk`` 1.000 ns, at SS
     - met: +32.7 ps at SS in func, +203.8 ps in shift
     - r14, 126111a
   * - Hold
     - at SS, TT and FF, both modes
     - met: +4.8 ps at FF, +15.8 ps at TT, +23.4 ps at SS
     - r14, 126111a
   * - Slew and capacitance
     - Liberty's limits
     - met: worst slew 0.297 ns against 0.32 ns, worst load 16.67 fF against 23.04 fF
     - r14, 126111a
   * - Port buffers
     - a buffer at every port
     - met
     - r14, 126111a
   * - Clock skew
     - 80 ps in each domain, macro pins included
     - 45.9 ps (gen), 56.0 ps (port)
     - r14 layout, 126111a
   * - Clock slew and port skew
     - sign-off's clock limits
     - met: clock slew 33.5 ps at TT (limit 60 ps), port skew 8.9 ps (gen) and 11.8 ps (port) at SS
     - r14, 126111a
   * - Clock trunks
     - on M6 and M7 above the leaves
     - met: 655 trunk nets, none below M6 beyond 1 um of a pin
     - r14 layout, 126111a
   * - Reserved tracks, padding
     - no block metal on them; one site each side
     - met
     - r14 layout, 126111a
   * - Throughput
     - 1,000 beats per 1,000 cycles
     - 1,000
     - r14, 126111a
   * - First-beat latency
     - at most 14 port cycles
     - 11
     - r14, 126111a
   * - Line rate behind a jumbo
     - (review case R2-1)
     - open: 71.3% with twenty 60-byte frames per jumbo
     - r14, 126111a
   * - Size
     - about 50,000 cells
     - 97,301 cells with 33,374 registers after synthesis and 114,016 in the final layout, about twice the estimate for the reasons derived in the specification, section Planned size
     - r09 (synthesis), r14 layout, 126111a
   * - Outline and utilization
     - 1.1:1 less a quarter, 48% at start; die area at most 70,300 um2
     - 277.83 x 252.99 um less 136.728 x 124.2 um (70,288 um2), 48.7% at start, 51.9% final
     - r14, 126111a
   * - Scan
     - 16 chains, 200 MHz shift
     - 16 chains, shift run passes on the placed and final netlists
     - r14 layout, 126111a
   * - SLVT share
     - at most 35% of cells
     - 3.8%
     - r14 layout, 126111a
   * - Static IR drop
     - 2.5% per rail
     - met: 1.88% (VDD, 13.1 mV) and 1.25% (VSS, 8.8 mV) at the frame buffer (estimate: the macros' power is not characterized)
     - r14, 126111a
   * - Power
     - with the workload's activity
     - 210.8 mW at TT (estimate: the macros have no characterized power)
     - r14, 126111a
   * - Routing
     - clean
     - met: 0 router markers, sign-off's routing check passes
     - r14, 126111a
   * - DRC and LVS
     - clean
     - met (DRC on the deck's sample of 146 of 728 windows; the macros taken as their LEF pins)
     - r14, 126111a
   * - Equivalence
     - final netlist equal to the RTL
     - met (sign-off's proof and our own)
     - r14, 126111a
   * - Coverage and mutants
     - 90% of lines and branches
     - 99.5% lines, 98.7% branches; 29 of 30 and 18 of 20 mutants caught, the rest argued equivalent in ``tb/mutants.rst``
     - r14, 126111a

What is closed: every sign-off check, function against the bench in both simulators and on the final netlist, equivalence of the final netlist, crossings, setup, hold, slew and capacitance in both modes at every corner, static IR drop on both rails, DRC and LVS as sign-off runs them, routing, clock trunks on M6 and M7, skew, scan, coverage and mutants, the rule report on the final database, and the hand-off views with their checks. What is open, or holds only with a caveat:

- R2-1: a jumbo followed by many short frames fills the 16 frame entries, and a line-rate MAC then idles (71.3% of line rate).
- Hold has 4.8 ps at FF. Sign-off times hold between the gated branches of ``gen_clk`` up to 8.5 ps worse than the flow does, so the ECO keeps a 12 ps margin on its own timing.
- The macros have typical timing only and no layout. Every path through them, their power and the IR drop at them are estimates, and DRC and LVS take them as their LEF pins. DRC judges a sample of 146 of the die's 728 windows.
- Sign-off counts each buffer macro at 8.7 mW (its Liberty power and the 3 mW that the requirements set), and the grid is sized for that.
- An M8 supply strap runs 0.1 um below the notch's bottom edge, and the M9 supply pins stop about 2 um inside the die edge (``doc/integration.rst``).
- The design has about twice the planned cell count, as the specification derives.
- The ECO prints slack on global-route estimates after its route, which reads worse than the extraction (the extracted figures are in the final timing report). The tree stage has two passes that move clock cells beside their loads, which overlap and could be one.
