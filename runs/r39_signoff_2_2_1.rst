r39: release 2.2.1 signed off
=============================

Run r39 is ``make signoff SIGNOFF_LEVELS=fault_injector_low_power SIGNOFF_CORES=8`` on a clone of commit ad03468
beside the locked limits, with run r37's layouts of releases 2.1.1 and 2.2.1 (after their ECO rounds ran again at
0fbdfff) copied into its build folder. Their stamps held, so the run built the GDS and views, ran every own check
with its bad cases, and then the sign-off command. Nothing else ran beside it. It took 1 h 4 min with a largest
resident set of 22.5 GB.

Sign-off::

    PASS  frozen       7 of 7 items passed, 343 s
    PASS  crossings    8 of 8 items passed, 347 s
    PASS  gatesim      24 of 24 items passed, 868 s
    PASS  slack        36 of 36 items passed, 1286 s
    PASS  ir           2 of 2 items passed, 1465 s
    PASS  mutants      2 of 2 items passed, 1488 s
    PASS  drc          3 of 3 items passed, 1544 s
    SIGNOFF PASS fault_injector_low_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed, the bad cases were refused, and the final DEF's hash is run r37's (591a7d74...). make
exited 2 only because the released hash list at ad03468 still held release 2.2's hash; commit bdf6f9d lists
the new one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (run r34)
     - Release 2.2.1 (run r39)
   * - Setup SS / hold FF
     - +48.4 / +6.1 ps
     - +60.6 / +3.2 ps
   * - Power, macros, clock
     - 193.7, 136.5, 10.6 mW
     - 195.4, 136.5, 10.8 mW
   * - IR drop, worse rail
     - 1.42%
     - 1.42%
   * - Skew, own check (``gen_clk`` / ``port_clk``)
     - 49.0 / 55.7 ps
     - 50.3 / 60.0 ps
   * - Cells, synthesis (sign-off's count) / layout
     - 93,172 / 109,281
     - 94,835 / 114,537
   * - SLVT, padded cells, clock nets on M6/M7
     - 5.2%, 15,515, 513
     - 6.8%, 16,171, 529

Notes that bound the result:

- Coverage passes with the mends' runs as an extra bench. By the twelve design runs alone, branches reach 88.9%,
  which is what a release run judges, so ``--release`` was not run.
- Mutants: 83.3% of all and 90.0% of control mutants caught by the design's own bench. The survivors are the
  four argued in ``tb/mutants.rst`` (the carry-save tree, the realigner's ``control_step``, the link gate's sample
  flop and the tail total's clock gate).
- The rtl check rests 3 of 95,067 compare points on 20,000 random cycles: ``u_egress_reader.words[0]``,
  ``words[10]`` and ``words[11]``, registers of the tail pass.
- The link gates' sample flops are listed as crossing scheme ``other``, which the check does not verify.
- DRC judged 151 of the die's 754 windows, its own draw.
