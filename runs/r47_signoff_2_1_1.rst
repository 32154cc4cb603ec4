r47: release 2.1.1's whole sign-off
===================================

Run r47 is ``make -j3 signoff SIGNOFF_LEVELS=fault_injector_deep_eco1 SIGNOFF_CORES=8`` in the working folder at
commit 06ff91d, on run r44's layouts of releases 2.0.1 (its frozen base) and 2.1.1; release 1.0.1's sign-off ran
beside its first phases. It took 54 min 9 s. The make exit status was 2, because the own layout and floorplan
checks report the starting utilization; every other own check and every bad case passed, the skew check among
them, and the final DEF kept its listed hash (f25a71ff...).

Sign-off::

    PASS  frozen       7 of 7 items passed, 324 s
    PASS  mutants      2 of 2 items passed, 1504 s
    PASS  drc          3 of 3 items passed, 1537 s
    PASS  ir           2 of 2 items passed, 1593 s
    PASS  routing      6 of 6 items passed, 2982 s
    SIGNOFF PASS fault_injector_deep_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own check that missed::

    FAIL  utilization: 50.5% at the start, wanted 47% to 49%

The mutant check left the three survivors that ``tb/mutants.rst`` answers (the carry-save tree of beat 2, the link
gate's sample and the realigner's ``control_step``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1.1
   * - Setup SS / hold FF
     - +21.3 / +7.8 ps
   * - Power
     - 282.0 mW
   * - IR drop, VDD / VSS
     - 1.88% / 2.10%
   * - Skew, ``gen_clk`` / ``port_clk``
     - 77.8 / 39.8 ps
   * - Frozen against release 2.0.1's final DEF
     - 7 of 7
