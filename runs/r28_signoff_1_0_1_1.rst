r28: releases 1.0 and 1.1 signed off again from a fresh clone
=============================================================

Release 2.1 changed files that the sign-off of releases 1.0 and 1.1 reads (the bench's bookkeeping in ``tb/`` and
``doc/spec.rst``), so both were signed off again. Run r28 is ``make signoff SIGNOFF_LEVELS="fault_injector
fault_injector_eco1"`` on a fresh clone of commit 06677f4 in a folder beside the locked limits, with an empty build
folder: it built release 1.0's layout, its GDS and views, ran every own check with its bad cases, then the sign-off
command, and then the same for release 1.1's ECO on top of it.

Result
------

::

    SIGNOFF PASS fault_injector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fault_injector_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    Elapsed (wall clock) time (h:mm:ss or m:ss): 3:21:38
    Maximum resident set size (kbytes): 18092908

make exited 0, no own check failed, and every bad case was refused. The final DEFs keep their released hashes,
``5e5bd7ff8b1b8e92...`` (release 1.0) and ``41378b4aa8d10373...`` (release 1.1), now listed in
``signoff/released_defs.sha256``, which ``make signoff`` compares after each frozen level. The figures that the run
recorded equal those in ``runs/signoff.csv``, which it left unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup / hold slack (sign-off)
     - +32.7 ps / +4.8 ps
     - +32.7 ps / +4.8 ps
   * - Skew, own check (``gen_clk`` / ``port_clk``)
     - 45.9 / 56.0 ps
     - 45.9 / 56.0 ps
   * - Power, IR drop
     - 210.8 mW, 1.88%
     - 210.8 mW, 1.88%
   * - ECO cells added / removed / moved, nets rerouted
     - n/a
     - 23 / 8 / 0, 89

The run took three hours and 22 minutes of wall clock with other layouts on the machine. Its largest process held
18.1 GB. Releases 2.0 and 2.1 were not part of it; they are rebuilt with their hashes by release 2.2's sign-off,
whose frozen table starts from release 2.1's DEF (run r31).
