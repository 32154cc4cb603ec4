r42: the wrapped pad within the first-beat latency
==================================================

Run r42 is the tests of the second mend of erratum E-7 on every level, in the working folder at commits b467694 to
5118db6. The first mend (run r36) finished a flagged frame's L4 checksum in the egress reader by a tail pass: before
the pop, the frame's stored beats from the one holding the wrapped end e were read again, eight reads of 8 bytes a
beat, and the bytes past e taken out of the sum. A frame waited about 20 port cycles a level plus 8 a beat before
its first beat left, against the 14 of the requirements.

Cause and fix
-------------

The end is e = K - L, where K comes from the header and the rule and L is the frame length, known only at the
last beat. Every byte before e is received before L is known, so the sum up to e has to be kept for every place
that e can take, and e lies below L and below the span start plus the pad, so below beat 73. The mend now keeps
the sum at each beat boundary in the checksum unit (the prefix store, beats 3 to 72, with each L4 sum after beats
0 and 1). The descriptor builder takes the entry of e's beat in stage 3 and counts only the written fields below e.
The egress reader reads e's beat once before the pop and adds its bytes before e as the beat arrives, so the pop
waits one cycle, two when the outer checksum covers a wrapped inner one (specification, Mends).

In releases 1.0.1 and 1.1.1 the descriptor FIFO's read multiplexer stands ahead of the reader, and synthesis of the
first form estimated the path through the end and position adders to the frame buffer's address pins at -654 ps.
There the buffer writer stores each end's beat address in the entry, so that the read needs no adder (5118db6).

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Tail pass (``mend/bad/tail_pass*.patch``)
     - Prefix store
   * - ``length-wrap-latency`` (3 frames alone: ends at bytes 442 and 60 of a 542-byte frame, 60 of an 8,942-byte one)
     - 45 to 1,141 port cycles on 1.0.1 and 1.1.1 (limit 11), 46 to 1,142 on 2.0.1 to 2.2.1 (limit 12)
     - 11 on 1.0.1 and 1.1.1, 12 on 2.0.1 to 2.2.1
   * - ``length-wrap-pad`` (17 frames)
     - passes
     - passes on every level
   * - ``length-wrap-beats`` (70 frames, an end in each of beats 3 to 72)
     - not run
     - passes on every level

``length-wrap-latency-bad`` runs the latency frames on each level's copy with the tail pass and must be refused on
the limit alone. The same latency frames with two levels of a VXLAN tunnel (both wrapped, and the inner one alone,
which the outer checksum covers), run once on a scratch copy of the generator, gave 13 port cycles on release 2.1.1
and 12 on 1.0.1, one more than the limit. The interface notes give that case.

The bench counts from the write edge and does not reach the worst phase of the specification's table, so its
figures are one cycle below the table's: with a flagged frame the table gives 12 and 13 on releases 1.0.1 and
1.1.1, 13 and 14 on 2.0.1 to 2.2.1, against the 14 of the requirements.

Mutants
-------

Sign-off's mutant check on release 2.1.1 with the first three extra runs left an inverted write gate of the store's
entry 26 alive. ``wrap_pad_beats`` kills it at frame 23, and kills a store written with zeros at frame 0 (copies
outside the repository). With that run in the extra bench the check on release 2.1.1 leaves only the three
survivors that ``tb/mutants.rst`` answers (the carry-save tree of beat 2, the link gate's sample and the realigner's
``control_step``).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Release
     - Cells with the tail pass (run r37)
     - Cells with the prefix store
   * - 1.0.1
     - 100,843
     - 105,644
   * - 2.0.1
     - 94,971
     - 100,041
   * - 2.2.1
     - 94,862
     - 99,913

The store and the builder's two 70-way read multiplexers, and the egress reader's tree over a whole beat, which
the tail pass had avoided, add about 5,000 cells.
