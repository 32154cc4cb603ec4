r46: release 1.0.1's whole sign-off
===================================

Run r46 is ``make -j3 signoff SIGNOFF_LEVELS=fault_injector SIGNOFF_CORES=12`` in the working folder at commit
14a3e4e, on run r44's layout of release 1.0.1. The own checks ran three at a time; a CI run in a clone and the start
of release 2.1.1's sign-off ran beside the command's last phases. It took 68 min 36 s. The make exit status was 2,
because the own layout and floorplan checks report the starting utilization; every other own check and every bad
case passed, the skew check among them, and the final DEF kept its listed hash (1d0e9c93...).

Sign-off::

    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    SIGNOFF PASS fault_injector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own check that missed::

    FAIL  utilization: 51.7% at the start, wanted 47% to 49%

The mutant check left the three survivors that ``tb/mutants.rst`` answers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (r46)
     - Release 1.0.1 before the second mend (r37, own timing)
   * - Setup SS / hold FF
     - +35.3 / +5.8 ps
     - +12.4 / +11.4 ps
   * - Power
     - 212.9 mW
     - not run
   * - IR drop, VDD / VSS
     - 1.88% / 1.25%
     - not run
   * - Skew, ``gen_clk`` / ``port_clk``
     - 55.5 / 42.4 ps
     - passed (figure not kept)
   * - Clock trunks below M6
     - none (759 nets)
     - 2 nets
