r34: release 2.2 signed off with its mends
==========================================

Run r34 is ``make signoff SIGNOFF_LEVELS=fault_injector_low_power`` on a fresh clone of commit bdc04a4 beside the
specification's lock, with releases 2.0, 2.1 and 2.2 built in that clone first (``make LEVEL=fault_injector_deep
deep-eco1-final`` and ``make LEVEL=fault_injector_low_power final``). Releases 2.0 and 2.1 kept their released DEF
hashes, and release 2.2's final DEF came out equal to run r33's (77a78456...). The run took 1 h 15 min with a
largest resident set of 20.0 GB.

Sign-off::

    PASS  bench        16 of 16 items passed, 118 s
    PASS  frozen       7 of 7 items passed, 373 s
    PASS  crossings    8 of 8 items passed, 1226 s
    PASS  slack        36 of 36 items passed, 1828 s
    PASS  power        4 of 4 items passed, 1841 s
    PASS  ir           2 of 2 items passed, 2203 s
    PASS  mutants      2 of 2 items passed, 3869 s
    PASS  drc          3 of 3 items passed, 3957 s
    SIGNOFF PASS fault_injector_low_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r31 (third layout, before the mends)
     - Run r34
   * - Setup SS / hold FF
     - +60.4 / +6.9 ps (fourth layout)
     - +48.4 / +6.1 ps
   * - Power on the workload at TT
     - 194.5 mW (fourth: 193.3)
     - 193.7 mW, macros 136.5, clock 10.6
   * - Static IR drop, VDD / VSS
     - 1.27% / 1.54%
     - 1.27% / 1.42%

Sign-off's register skew is 49.7 ps with 359.1 ps of latency at SS, mutants 93.3% (28 of 30) and control mutants
95% (19 of 20), and the layout holds 109,281 cells from 93,172 synthesized.

Every own check passed but one, so ``make`` exited 2: ``lp-length-wrap-pad`` fails on its five frames, as listed
in ``signoff/pending`` (a pad that wraps a length to an end inside the received frame, not mended). The link gate
cases, the flush gap runs on releases 2.0 to 2.2 and their bad cases on 1.0 and 1.1, the span length runs and
their bad case, the rule script's run and its bad case, scan, the reset run, equivalence and the layout checks
passed or refused their bad inputs as they must.

Mutant survivors: the carry-save tree's bit 15 and the realigner's ``control_step``, both argued equivalent in
``tb/mutants.rst``, and the port link gate's sample flop stuck at 1, which ``make lp-link-gate-bad`` refuses.
