r09: the rule's frame selection, the second RTL freeze
======================================================

Run r07 failed sign-off's ``rtl`` check on one item: the third rule macro, ``u_rule_table.g_ram[2]``, held only
reserved rule bits (80 to 191), which nothing read, so sign-off's synthesis of the RTL dropped it while ours
kept it. We gave those bits a function that a user of a fault injector expects, a choice of the frames that a
rule applies to: a window on the received length (bytes 10 to 13) and a 4-byte header match under a mask
(bytes 14 to 23). The reserved bits left in bytes 0 to 7 must now be zero, and a rule with one set is not
applied, so every stored rule bit is read. The interface notes were changed first, then the model and bench
(by one author), then the RTL (by another).

The header match is compared in parser stage 1, where the window's second beat arrives, and folded into the
rule's apply bit in stage 2. The length window is checked in the descriptor builder at the last beat and clears
the whole edit in its stage 5. No stage was added, so the write into the buffer still follows the last beat by
exactly 17 ``gen_clk`` cycles.

Run r09 is sign-off's lock, design, bench, coverage, rtl and mutant checks on commit 8a521cb::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  rtl          6 of 7 items passed
            fail pending/macros: nothing fails under the pending row fault_injector:rtl:macros: remove the row
    PASS  mutants      2 of 2 items passed
    figures: bench_cycles=20447 bench_rx_beats_per_kcycle=1000 bench_egress_latency_cycles=11 bench_line_rate_permille=713

The ``rtl`` failure is the pending row that no longer had a miss under it, which was then removed.

======================== ============================ ============================
Figure                   Before (r07, 4f827d2)        After (r09, 8060104)
======================== ============================ ============================
``rtl:macros``           fails (third macro dropped)  passes
Synthesis cells          96,324                       97,301
Registers                32,812                       33,374
Bench runs               12 of 12                     12 of 12 (selection in ``config``)
Model unit tests         16                           31
======================== ============================ ============================

The limits allow at most 12 bench runs, so the selection cases were put into the ``config`` run rather than a
run of their own. A review of the change (R3-1 to R3-6 in ``doc/design_review.rst``) found two mutants that the
bench did not catch; tests were added for both and neither survives its test. Synthesis estimates that the
clock is missed by 19 to 83 ps before layout in different builds of nearly the same RTL; the worst paths are
the builder's and parser's existing ones, and the layout meets setup (run r10).
