r45: release 2.0.1's whole sign-off
===================================

Run r45 is ``make signoff SIGNOFF_LEVELS=fault_injector_deep SIGNOFF_CORES=8`` in the working folder at commit
91bb46b, on run r44's layout of release 2.0.1, with layouts of other levels running beside it (three cores each).
It took 59 min 24 s. The make exit status was 2, because three own checks missed; every other own check and every
bad case passed, and the final DEF kept its listed hash (9ce22192...).

Sign-off::

    PASS  bench        16 of 16 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  lvs          7 of 7 items passed, 438 s
    PASS  gatesim      24 of 24 items passed, 835 s
    PASS  slack        36 of 36 items passed, 1389 s
    PASS  mutants      2 of 2 items passed, 1460 s
    PASS  ir           2 of 2 items passed, 1496 s
    PASS  drc          3 of 3 items passed, 1525 s
    PASS  routing      6 of 6 items passed, 2992 s
    SIGNOFF PASS fault_injector_deep: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks that missed::

    FAIL  utilization: 50.3% at the start, wanted 47% to 49%
    FAIL  skew gen_clk: 93.5 ps over 22057 sinks (27 macro clock pins), at most 80 ps

(``layout-checks`` and ``check-floorplan`` both report the utilization.) The mutant check left the three survivors
that ``tb/mutants.rst`` answers (the carry-save tree of beat 2, the realigner's ``control_step`` and
``frame_loaded``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0.1
   * - Setup SS / hold FF
     - +18.5 / +9.0 ps
   * - Power
     - 282.0 mW
   * - IR drop, VDD / VSS
     - 1.88% / 2.10%
   * - Cells, synthesis
     - 99,532
   * - Bench latency, line rate, jumbo mix
     - 12 port cycles, 1000, 1000

The layout was made before commit 1268022 changed the ECO rounds. ``make LEVEL=fault_injector_deep final`` at
commit 14a3e4e ran the three rounds again and wrote the same final DEF (9ce22192...), so the sign-off holds for the
layout that the present flow builds.
