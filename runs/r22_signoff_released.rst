r22: releases 1.0 and 1.1 signed off again
==========================================

Run r22 is ``make signoff SIGNOFF_LEVELS="fault_injector fault_injector_eco1"`` on a clean clone of commit
b2d3012 with an empty build folder, on 4 sign-off cores. It built release 1.0 from its sources, then the ECO of
release 1.1 on top of it, and judged each level with our own checks and the whole sign-off command. The final
DEFs had the hashes of run r17 (``5e5bd7ff8b1b8e92...`` and ``41378b4aa8d10373...``), and a clean clone of
commit 472a932, after every flow change of run r21, rebuilt both with the same hashes.

::

    SIGNOFF PASS fault_injector: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fault_injector_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every own check passed on both levels, and each bad case was refused: layout rules (reserved tracks, clock
layers on 655 trunk nets, padding, SLVT 3.8%, utilization), skew 45.9 and 56.0 ps with the macro clock pins,
the floorplan, scan shift on the placed and final netlists, the reset run, equivalence, final timing, and for
the ECO the DRC of its 49 windows before and after it. The figures written to ``runs/signoff.csv`` equal the
committed ones, so the record file is unchanged.

The lock check is not applicable in a clone outside the project's working folder, where the locked limits
cannot be found. The project's copies of the limits are unchanged since the lock was last compared (LOCK PASS
at commit b2d3012 in the working folder). The sign-off command took 68 minutes for release 1.0 and 65 for the ECO.
