r18: release run of release 1.1
===============================

Run r18 is ``signoff run signoff/fault_injector_eco1.toml --release -j 4`` in r17's clone, moved on to commit
da464a0, which holds r17's recorded figures. The commits between 9bd4909 and da464a0 change the windows
script's report, the documents and the records, which no build stage reads, so the build was not rerun. The
release bars passed, with the record equal to r17's::

    PASS  frozen       10 of 10 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS fault_injector_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 57 minutes. Release 1.1 is tagged ``v1.1`` on the commit that adds this record. Its design and flow
are those of commit 9bd4909, signed off on both levels by r17 and at the release bars by r18.
