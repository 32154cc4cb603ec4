r24: release run of release 2.0
===============================

Run r24 is ``signoff run signoff/fault_injector_deep.toml --release -j 4`` in r23's clone, moved on to commit
4d0f7b0. That commit adds to 59519dd the scan testbench fix, the documents and r23's sign-off record, and
changes no build input, so the build was not rerun. The release bars passed, with the record equal to r23's::

    PASS  lock         2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS fault_injector_deep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 67 minutes, beside the repeat of our own checks for its first quarter hour and a CI run for its
second. Release 2.0 is tagged ``v2.0`` on commit 4d0f7b0.

``.ci/run`` on a clean clone of commit e14d0d0, which holds every change of this release but documents, with an
empty HOME, passed 26 steps of 26 in 20 minutes 3 seconds beside this run.
