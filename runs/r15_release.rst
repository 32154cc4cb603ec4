r15: the release run
====================

Run r15 is ``signoff run signoff/fault_injector.toml --release -j 4`` on the clean checkout of run r14, moved on
to commit 74be927. That commit holds r14's recorded figures in ``runs/signoff.csv``, and from 126111a it changes
only files under ``doc/`` and ``runs/`` and the README, which no stage of the build reads, so the build of r14
stood for it and was not run again. Its final DEF is byte-identical to that of the working build. The release bars passed::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 146 of the die's 728 windows; --seed draws others
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS fault_injector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared all 17 figures with r14's record and found each equal (setup slack 0.032668 ns,
hold slack 0.004789 ns, power 210.77 mW, 97,282 cells in sign-off's own synthesis, wire length 1.1979e+06 um).
Every other check passed as in r14; nothing was open, and ``signoff/pending`` is empty.

The run took 67 minutes, DRC and routing most of it. Version 1.0 is tagged ``v1.0``.
