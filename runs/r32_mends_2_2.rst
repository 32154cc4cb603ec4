r32: release 2.2's mends and their tests
========================================

Run r32 is the tests of the faults that release 2.2 mends, and of the two reset faults of earlier releases, in the
working folder at commits 8a4dcc7 to bdc04a4. Each test was run on the sources before the mend, where it fails, and
after it.

Edits run and model
-------------------

The specification's edits run vectors now grow the 802.3 length and the IPv6 payload length for an insert or pad
at their first byte. On release 1.0's RTL the run fails at frame 207::

    FAIL  bench        15 of 16 items passed, 24 s
            fail run/test=edits: BENCH FAIL 1030152 ps test=edits: frame out 207 differs from expected frame 207

Coverage and mutants cannot run while a bench run fails, so releases 1.0 to 2.1 keep all three checks open in
``signoff/pending`` and ``make bench`` ends SIGNOFF PARTIAL with them open. The model takes the first byte of those
two spans as inside them, regenerates every committed vector folder byte for byte, and passes its 54 tests, among
them a wrong model for each rule that its checker refuses.

Release 2.2 after the mends (``make LEVEL=fault_injector_low_power bench``, commit bdc04a4)::

    PASS  coverage     3 of 3 items passed, 115 s
    PASS  mutants      2 of 2 items passed, 321 s
            note: survivor 24 (all): .../rtl/reset_sample.sv:13: u_flush_control.u_port_reset_sample.stage1 stuck at 1
    figures: bench_cycles=20448 bench_rx_beats_per_kcycle=1000 bench_egress_latency_cycles=12 ...

Survivor 24 is the port gate without its sample, which ``lp-link-gate-bad`` now refuses (``tb/mutants.rst``).

Own tests
---------

.. list-table::
   :header-rows: 1

   * - Test
     - Before the mend
     - After
   * - ``lp-length-rules`` (span starts, deleted IPv6 first byte over TCP, lengths that an insert wraps)
     - 47 errors; frames 0, 25, 33 and 50 fail (``lp-length-rules-bad``)
     - PASS
   * - ``lp-length-wrap-pad`` (pads that wrap a length to an end inside the frame)
     - fails
     - fails on all 5 frames (not mended, ``signoff/pending``)
   * - link gate cases, resets of exactly two cycles, first stage late
     - 10 errors, e.g. ``generator reset, link stage late: rx_ready high before the generator logic was reset``
     - PASS (6 generator and 6 port cases)
   * - link gate cases with three-cycle resets on release 2.1 (``lp-link-gate-2-1``)
     - n/a
     - PASS
   * - rule script on a small floorplan (``rule-view-check``)
     - ``FAIL  rule view: flow/rules.tcl stopped: DPL-0039`` in OpenROAD
     - 11 passed, 0 failed in the router and in OpenROAD

Port reset followed by a generator reset
----------------------------------------

``make lp-flush-gap-sim`` and ``lp-flush-gap-sim-bad``, 480 runs a release (five gaps of 1.0 to 2.0 ns, six MAC
stalls, sixteen phases), and ``lp-flush-gap-sweep`` on release 1.1 (96 runs a gap):

======= ============================================== ======================
Release Failed runs at 1.0, 1.35, 1.5, 1.75 and 2.0 ns At 2.5, 4, 6, 8, 40 ns
======= ============================================== ======================
1.0     8, 7, 6, 9, 11 (41 of 480)                     not run
1.1     8, 7, 6, 9, 11 (41 of 480)                     3, 7, 3, 0, 0
2.0     0 of 480                                       not run
2.1     0 of 480                                       not run
2.2     0 of 480                                       not run
======= ============================================== ======================

Every failing run on 1.0 and 1.1 sent a frame that was not offered; of the 41 on release 1.1, 31 sent a frame before it
could have been written, and 28 a frame with another frame's pad. Failures need about 3 to 8 beats waiting at the
port reset; with a full buffer or an always-ready MAC none of 1,344 exploratory runs on 1.1 failed. Release 2.0
answers the withdrawn request too, but its egress reader waits in its discard state until no entry is pending.

Not run: the flush gap sweep on releases 1.0 and 2.0, and the mutant of the generator side's sample flop (only the
port side's survived).
