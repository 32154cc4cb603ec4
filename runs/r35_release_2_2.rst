r35: release 2.2's release run
==============================

Run r35 is ``signoff run signoff/fault_injector_low_power.toml --release -j 4`` in run r34's clone, moved to
commit 6dbad57 (no build input changed from bdc04a4), with run r34's sign-off record in ``runs/signoff.csv``. The
release run allows nothing open and compares every recorded figure with that record. It took 1 h 1 min with a
largest resident set of 20.2 GB::

    PASS  frozen       7 of 7 items passed, 299 s
    PASS  slack        36 of 36 items passed, 1432 s
    PASS  mutants      2 of 2 items passed, 3609 s
    PASS  drc          3 of 3 items passed, 3628 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fault_injector_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal run r34's (setup +48.4 ps, hold +6.1 ps, 193.67 mW). Release 2.2's final DEF
(77a78456...) joins the released hashes in ``signoff/released_defs.sha256``. The own check that stays failing
(``lp-length-wrap-pad``) is not one of sign-off's checks, so the release run does not see it; it is listed in
``signoff/pending`` and the README.
