r36: the mends in every release and their tests
================================================

Run r36 is the tests of the mends that releases 1.0.1 to 2.2.1 take, in the working folder at commits 5fbc1ae to
c709c46. Each level builds a patched copy of the sources (specification, Releases 1.0.1 to 2.2.1), and each test
runs on that copy and, as its bad case, on the same copy with the mend's patch left out, where it must fail.

Tests before and after
----------------------

.. list-table::
   :header-rows: 1

   * - Test
     - Releases
     - Without the mend
     - With it
   * - edits run of the bench (``edits-bad``)
     - 1.0.1, 1.1.1
     - frame 207 (item 415) differs from byte 27, as on the released RTL
     - passes, with the other 11 runs
   * - ``length-rules`` (66 frames) and ``length-rules-bad``
     - 1.0.1, 1.1.1, 2.0.1, 2.1.1, 2.2.1
     - frames 0, 25, 33 and 50 fail among others (47 of 66 on release 1.1)
     - passes
   * - ``length-wrap-pad`` (17 frames) and ``length-wrap-pad-bad``
     - 1.0.1, 1.1.1, 2.0.1, 2.1.1, 2.2.1
     - frame 0 differs from byte 40 (UDP checksum 0x0ea6, expected 0xda3c); all 17 fail
     - passes
   * - ``flush-gap-sim`` (480 runs) and ``flush-gap-sim-bad``
     - 1.0.1, 1.1.1
     - 41 of 480 fail, with frames sent that were not offered
     - 0 of 480 fail
   * - ``link-gate-sim`` and ``link-gate-bad``
     - 2.1.1, 2.2.1
     - a beat taken on ``rx`` and the cut frame taken on ``tx`` before the reset acted; the port gate without its
       sample refused too
     - passes

Release 1.0's bench reads only ``tb/vectors``, so release 1.0.1's span length and wrapped pad frames run on release
1.1.1's bench, whose only change is the suspend opcode and the vector folder plusarg.

Sign-off's bench
----------------

``make LEVEL=<level> bench`` (sign-off's lock, design, bench, mutants and coverage, with the mends' runs as an extra
bench) passed on every level. The extra bench is needed: with the twelve runs alone, branch coverage of release 2.2.1
is 88.7% against the bar of 90%, because no locked run holds a pad that wraps a length, and sign-off notes that a
release run binds on the design's own bench alone::

    PASS  coverage     3 of 3 items passed, 78 s
            note: branches: 88.7% by the design's own bench alone, which is what binds at a release

The mutant runs of releases 1.0.1 and 2.1.1 left two survivors in the tail pass of the egress reader (the reset
branch of ``sampled_tail`` and the test enable of the tail total's clock gate), which ``tb/mutants.rst`` answers.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Release
     - Cells before the mends
     - Cells with them
   * - 1.0.1
     - 97,301
     - 100,843
   * - 1.1.1
     - n/a
     - 100,595
   * - 2.0.1
     - n/a
     - 94,971
   * - 2.2.1
     - 93,172
     - 94,862

The tail pass at first summed a whole beat a cycle (about 4,000 cells on release 2.2) and now sums 8 bytes a read,
eight reads a beat, which saved about 2,260 cells. Releases 1.0.1 and 1.1.1 still pass the 100,000 cells of the
limits' comment by 843 and 595; sign-off's size check allows 1.5 times that and passes.
