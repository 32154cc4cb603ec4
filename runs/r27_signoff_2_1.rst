r27: make signoff of releases 2.0 and 2.1 from one checkout
===========================================================

Run r27 is ``make signoff SIGNOFF_LEVELS="fault_injector_deep fault_injector_deep_eco1"`` on one checkout of
commit ca211fd, in a folder beside the locked limits, so the lock was compared. The checkout was cloned at
a9b9ce8, where the final layouts of releases 1.0, 2.0 and the ECO of 1.1 were built from an empty build folder,
and moved forward to ca211fd with no local change. The stages are redone by the content of their inputs, and the
layouts of 1.0 and 2.0 were unchanged by the commits between, so only their GDS, views and the ECOs were built
again. A first start of the run stopped when the disk filled while the views of 2.0 were written; the partial
views were removed and the run was started again from the start at 07:42.

It exited 0 after three hours::

    SIGNOFF PASS fault_injector_deep: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 151 of the die's 754 windows; --seed draws others
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS fault_injector_deep_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check of both levels passed with its bad case, among them, for release 2.1, the rule report, skew
58.4 and 53.0 ps, the scan shift through all 16 chains of the ECO's netlist, the reset run on the patched RTL,
the equivalence proof, the final timing, the DRC of its 74 windows with the planted wire refused, the 2.1 bench
refused on release 2.0's RTL and the errata run passing there in both simulators.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r23)
     - Release 2.0 (r27)
     - Release 2.1 (r27)
   * - setup at SS, hold at FF
     - +51.9, +8.4 ps
     - +51.9, +8.4 ps
     - +38.4, +8.3 ps
   * - IR drop (worst rail), power at TT
     - 2.10%, 280.9 mW
     - 2.10%, 280.9 mW
     - 2.10%, 280.9 mW
   * - cells added, removed, moved; nets rerouted
     -
     -
     - 495, 245, 0; 1,128
   * - lines, branches; mutants, control mutants
     - 99.57, 98.74%; 96.7, 90%
     - 99.57, 98.74%; 96.7, 90%
     - 99.86, 99.17%; 96.7, 90%

The final DEF of release 2.0 has r23's sha256 (0f79666d...), and release 2.1's equals run r26's (38b4e0d0...).
In the same checkout the final DEFs of release 1.0 (5e5bd7ff...) and of release 1.1's ECO (41378b4a...) were
rebuilt with r17's hashes; the ECO stage of 1.1 ran again there, since its scripts changed for release 2.1. Their
bench, mutant and coverage checks (``make bench``, ``make eco-bench``) passed there with the fixed bench.

The views of release 2.1 were built and checked as release 2.0's. Their port timing differs from release 2.0's
by at most 7.4 ps at SS (``tx_keep[63]``), 4.3 ps at TT and 3.0 ps at FF, from wires that the router moved.

Not run: the whole sign-off of releases 1.0 and 1.1, which should have joined this run because files that their
sign-off reads changed (the bench's bookkeeping fix in ``tb/`` and ``doc/spec.rst``), and release 2.1's release
run (``--release``). Both are left for a following run.
