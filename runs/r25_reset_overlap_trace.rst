r25: overlapping resets, reproduced and traced
==============================================

Release 2.1 must give a defined outcome for any overlap of ``gen_rst_n`` and ``port_rst_n``. Before a fix is
chosen we ran the overlap cases on the RTL of releases 2.0, 1.1 and 1.0 and traced every failure to its cause.
No RTL was changed. The bench is the derivative's bench with the bench part of release 2.1's patch
(``eco/reset_overlap.patch``, applied to a copy), and its vectors come from the model's generator (release 2.1,
``eco/deep/vectors``). The vectors of releases 1.0, 1.1 and 2.0
were regenerated and are byte for byte as committed.

Bench and cases
---------------

A new item kind drives both resets, each of the four edges at its own picosecond offset from an anchor. The anchor
is a ``gen_clk`` edge that the next ``port_clk`` edge follows by a given phase, within a given tolerance. With a
phase of 346 ps the anchor is the review's 100.000 ns, so ``gen_clk`` edges fall on whole ns and ``port_clk``
edges at 100.346 + k x 0.941 ns. The bench checks, for every overlap:

- ``rx_ready`` low while ``gen_rst_n`` is low, watched between samples as well;
- ``rx_ready`` low from 4 ``gen_clk`` cycles after ``port_rst_n`` falls until both resets are released;
- ``tx_valid`` low while ``port_rst_n`` is low;
- ``rx_ready`` high again within 300 idle port cycles of the later release (the bench prints the count);
- every frame against the model, so that a duplicate, a stale entry or a missing edit fails;
- the access in the first ``gen_clk`` cycle after the later release, which is a rule write or a frame.

Each run holds 83 cases. The ``overlap_suspend`` run has the same edges, with a suspend or resume packet in
flight beside the rule write in every other sweep case.

.. list-table::
   :header-rows: 1

   * - Cases
     - What they hold
   * - 0, 1
     - Review case RS-1 exactly as given (port low 90.0 to 101.2 ns, gen low 100.6 to 110.0 ns, one one-beat
       frame sent before), and its mirror (gen 90.0 to 101.4 ns, port 101.1 to 120.0 ns)
   * - 2, 3
     - The erratum's gap: gen released, then port asserted 1.0 ns later, and the reverse
   * - 4 to 26
     - A generator reset, then a port reset that falls 11.0 to 20.9 ns after its release, in steps of 0.45 ns
   * - 27 to 48
     - gen falls first and rises first; overlap 5, 40, 150, 330, 600, 900, 1,250, 2,600 and 5,300 ps, each
       placed to hold only a ``gen_clk`` edge, only a ``port_clk`` edge, neither, or both, where possible
   * - 49 to 52
     - gen falls first, port rises first (port reset inside the generator reset); 2,050 to 7,300 ps
   * - 53 to 56
     - port falls first, gen rises first (generator reset inside the port reset); 2,050 to 7,300 ps
   * - 57 to 78
     - port falls first and rises first; as 27 to 48
   * - 79 to 82
     - A port reset of about two port cycles that falls 150 to 300 ps before a generator reset and rises 4 to
       6 ns before it

Each sweep case has traffic stored behind a random MAC, a rule write in flight, and one of three triggers in
turn: at once, in an rx frame after three beats, or during a tx frame. Windows shorter than 300 ps are placed at
the exact phase, longer ones within 29 ps of it. Each end of a window is kept more than 40 ps from every edge (1 ps
in the 5 ps windows and 19 ps in the 40 ps ones), and a ``port_clk`` edge by that tolerance more.

Results
-------

Both runs were run on each release in the two-state simulator (Verilator) and in the four-state simulator. The two
agree on every failing case.

.. list-table::
   :header-rows: 1

   * - Release
     - ``overlap``, failing cases
     - ``overlap_suspend``, failing cases
   * - 2.0
     - 19 of 83: late reopening 0, 27, 30, 33, 36, 40, 57, 60, 63, 66, 69, 70, 73, 75, 76; stale entries 79,
       and 80 to 82 after it
     - 20 of 83: as ``overlap``, and 37 late
   * - 1.1
     - 12 of 83, all late reopening: 0, 27, 40, 57, 60, 63, 66, 69, 70, 73, 75, 76
     - 13 of 83, all late reopening: 0, 27, 33, 37, 40, 57, 63, 66, 69, 70, 73, 75, 76
   * - 1.0
     - as 1.1
     - as 1.1

Every other case passes, among them both of the erratum's gap cases, all 23 late port resets, every nested case
and every window that holds no edge. On release 2.0 the stale entries of case 79 are sent for the rest of the run,
so cases 80 to 82 cannot be judged apart from it. In the four-state simulator the run stops there instead, with
``tx_valid`` unknown and no transfer for 40 us. Cases 80 to 82 pass on releases 1.0 and 1.1.

The reopening, in port cycles after the later release:

.. list-table::
   :header-rows: 1

   * - Case
     - Edge order, window
     - 2.0
     - 1.1 and 1.0
   * - 0
     - RS-1, port first, 600 ps, one ``gen_clk`` edge
     - 529
     - 529
   * - 1
     - RS-1 mirror, gen first, 300 ps, one ``port_clk`` edge
     - 25
     - 25
   * - 27
     - gen first, 5 ps, one ``gen_clk`` edge
     - 466
     - 306
   * - 40
     - gen first, 600 ps, one ``gen_clk`` edge
     - 525
     - 421
   * - 69
     - port first, 330 ps, one edge of each clock
     - 530
     - 522
   * - 2, 3, 49 to 56
     - gap of 1.0 ns, nested resets
     - 17 to 19
     - 17 to 19

Causes
------

Late reopening after a one-sided pointer reset (review case RS-1). ``flush_control`` zeroes each side's crossing
pointers while its own synchronized reset and its synchronized copy of the other pin are both low
(``gen_pointer_rst_n = gen_rst_n | port_alive`` and ``port_pointer_rst_n = port_rst_n | gen_alive``). Each of the
four is a ``reset_sync`` of two flops, so each side decides on the pins as its own first stage sampled them. In
case 0 the ``gen_clk`` edge at review time 101.000 ns is the only edge that sees both pins low. The probe lines
here and below come from the two-state simulator, shortened to the fields named::

    PROBE G 206500 pin 0 rst 1 port_alive 0 gprst 1 | wp 1
    PROBE G 208500 pin 0 rst 0 port_alive 0 gprst 0 | wp 1      gen_pointer_rst_n low
    PROBE G 209500 pin 0 rst 0 port_alive 1 gprst 1 | wp 0      write pointer zeroed
    PROBE P 208669 pin 1 rst 1 gen_alive 0 prst 1 | rp 1        port side out of reset, keeps 1

The flush then steps the buffer read pointer and the entry read pointer from 1 across the wrap to 0. A window that
holds only a ``gen_clk`` edge zeroes the generator side alone, so cases 27, 30, 33, 36, 40, 57, 60, 63, 66 and 70
fail wherever the pointers stand more than 300 steps short of the wrap. A window with only a ``port_clk`` edge
zeroes the port side alone, and the flush then pops and steps up to the generator side's pointers. In our cases
those were never more than 300 ahead (case 44 took 229 cycles), so the mirror passes here only because of where
the pointers stood. Which of these cases fail also differs between releases for that reason alone.

Late reopening with both sides zeroed. Cases 69, 73, 75 and 76 zero both sides and still take 522 to 530 cycles.
In ``egress_reader`` (line 141 of release 1.0, line 142 of the derivative) ``read_position`` is loaded with
``buffer_read_pointer`` at every edge of the port side's own reset. At the edge that zeroes
``buffer_read_pointer`` it takes the value from before the zero. When the port side leaves reset at the next edge,
as in port-first overlaps that hold one edge of each clock, ``read_position`` keeps the old position::

    PROBE P 26813562 pin 1 rst 0 gen_alive 0 prst 0 | brp 216 rpos 216     both low, pointers zeroed
    PROBE P 26814503 pin 1 rst 1 gen_alive 0 prst 1 | brp 0 rpos 216       out of reset, read_position kept
    PROBE P 26815444 pin 1 rst 1 gen_alive 0 prst 1 | brp 1 rpos 216

The buffer read pointer walks up to 216, and the flush then moves it to the generator side's committed pointer of
0 across the wrap. The case fails on every release.

Stale entries on release 2.0 (cases 79 to 82). Both sides zero their pointers, but the port side leaves its reset
before the generator side's zeroed write pointer has crossed the synchronizer. ``descriptor_store`` fetches while
``fetch_gray != write_gray_seen`` and ``port_rst_n`` is high (lines 137 and 138), so it fetches entry 0 against
the old write pointer. The fetch pointer is then ahead of the write pointer, and since the test is an inequality
the fetch goes on. The flush ends on ``desc_pending``, which compares only the read and write pointers, and leaves
the prefetched entries, which ``egress_reader`` pops as frames::

    PROBE P 31476217 rst 1 | rp 0 fp 0 wgs 4(gray) pf 0 pend 1 hold 1 | eg 0    out of reset, old write pointer 7
    PROBE P 31477158 rst 1 | rp 0 fp 1 wgs 0(gray) pf 1 pend 0 hold 1 | eg 0    entry 0 fetched, zero now seen
    PROBE P 31485627 rst 1 | rp 0 fp 3 wgs 0(gray) pf 3 pend 0 hold 0 | eg 2    DISCARD, nothing pending
    PROBE P 31486568 rst 1 | rp 1 fp 3 wgs 0(gray) pf 2 pend 1 hold 0 | eg 3    acknowledge, two stale entries left
    BENCH FAIL 31500673 ps test=overlap: frame out 298 differs from expected frame 460 (item 855): length expected
    200, seen 111

Each stale entry names beats that are no longer stored. The fetch then runs on through the rest of the 512
pointer values, so the block sends hundreds of frames that it never took, and in the four-state simulator the
entries that were never written make ``tx_valid`` unknown. The same early fetch adds to the reopening of cases
69 to 76 on release 2.0 (530 cycles against 522). Releases 1.0 and 1.1 read the entry under the read pointer only
while the read and synchronized write pointers differ, so they have no such fault.

``rx_ready rose again while port_rst_n is low`` comes from the bench. The release 2.0 bench gives it at line 880 of
its generator-side monitor (line 744 in release 1.0's bench), which fails on any high sample after a low one while
the port reset lasts. When a port reset falls just as a generator reset's flush ends (cases 4 to 26), ``rx_ready``
is still low at the first sample after the fall because of the flush. ``flush_control`` then passes from RELEASE to
RUN with ``port_alive`` not yet low, so ``rx_ready`` is high at the second and third ``gen_clk`` edges after the
fall and low from the fourth::

    PROBE G 3736500 pin 1 rst 1 port_alive 1 | fsm 3 | rx_ready 0    first edge after the fall at 3736000
    BENCH FAIL 3737490 ps test=overlap: rx_ready rose again while port_rst_n is low
    PROBE G 3737500 pin 1 rst 1 port_alive 1 | fsm 3 | rx_ready 1
    PROBE G 3738500 pin 1 rst 1 port_alive 0 | fsm 3 | rx_ready 1
    PROBE G 3739500 pin 1 rst 1 port_alive 0 | fsm 0 | rx_ready 0

The interface notes allow this, because ``rx_ready`` need only fall within 4 ``gen_clk`` cycles of the port reset.
These lines are case 14 on release 1.1's RTL under the original line. With it, cases 13 to 16 and 21 fail on the RTL
of every release for this reason alone. The same monitor also skipped the port reset's sample count while
``gen_rst_n`` was low (line 849, ahead of that check), so the 4-cycle bound started again from the generator
release. In release 2.1's bench the port reset's checks now run before the generator reset's skip, every ``gen_clk``
sample counts, and ``rx_ready`` is judged only from the fifth sample after the fall. Cases 4 to 26 pass on every
release with it.

Frames without their rule, which were seen on releases 1.0 and 1.1, were not reproduced. No case of the two runs
on any release, and no case of more than 650 random overlaps and separations in scratch runs with rule writes,
suspend and resume packets and frames in flight, left a frame unedited or otherwise different from the model on
releases 1.0 or 1.1. Five of those scratch runs stopped early on a fault of their own stimulus (a MAC ready share
of 256 that the item's byte holds as 0). On release 2.0 the random runs failed on frames as well, which we took to
be the same stale entries and did not trace one by one. The cause of the unedited frames is still open. It was
not found in the RTL, the model or this bench, and of the runs outside the repository that showed them only the
description of the effect was at hand.

What follows for each release
-----------------------------

- Releases 1.0 and 1.1. An overlap under about 1.3 ns that holds a ``gen_clk`` edge, or one that ends the port
  reset on the port edge after both sides zero, holds ``rx_ready`` low for up to about 530 port cycles after the
  later release instead of 300. Nothing is lost or duplicated, and the link then works normally. These are RTL
  faults of the reset crossing.
- Release 2.0. It has the same late reopening. In addition, a port reset of two or three cycles that overlaps a
  longer generator reset sends stale frames, unbounded in number, and in a four-state view leaves ``tx_valid``
  unknown. An integrator sees frames that were never offered. This is an RTL fault of the entry fetch at the end of
  a joint reset.
- Every release. The integration rule of the erratum (both resets asserted together for 8 cycles of the slower
  clock, or separated by at least one cycle of it) avoids all three faults. Cases 2 and 3 and the nested cases pass
  on every release. Case 79 has overlapping resets of under 2 cycles each, so it breaks the rule.

Once the reset crossing is fixed, every case of both runs is expected to pass: the late reopening (RTL, one-sided
zero and the copy of the read position) and the stale entries (RTL, entry fetch of release 2.0). The fix of the
crossing must cover ``read_position`` and the fetch pointer, or cases 69 to 82 will still fail with both sides
agreeing. Cases 4 to 26 were a bench fault and pass now. No fault was found in the model.

Not done
--------

- The cause of frames without their rule on releases 1.0 and 1.1 is not found, and no committed case shows it.
- The mirror of RS-1 is not run with the generator side's pointers more than 300 steps ahead of the port side's,
  so its late reopening is argued from the RTL and not seen.
- The overlap cases run as their own runs (``overlap`` and ``overlap_suspend``). The generator can fold them into
  the ``gen_reset`` and ``port_reset`` runs (``--fold``), but the folded runs were not run.
- The probe lines above came from a copy of the bench with ``$display`` of internal signals, which is not kept.
- The runs table does not list this run yet.
- At this commit the patch holds only the bench, so its copy of the sources is release 2.0's RTL, and the two
  overlap runs fail there as recorded above. Each release's RTL was given to the simulator in place of the copy's
  (the bench script's ``--files``).

Later runs
----------

Run r26 folds the overlap cases into release 2.1's ``gen_reset`` and ``port_reset`` runs, where they pass on the
fixed RTL and fail on release 2.0's (``make deep-eco1-sim-bad``). The mirror of RS-1 with the generator side's
pointers more than 300 steps ahead was still not run, and frames without their rule stay unreproduced.
