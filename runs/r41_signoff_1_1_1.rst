r41: release 1.1.1's sign-off: the command passes, two own checks miss
======================================================================

Run r41 is ``make signoff SIGNOFF_LEVELS=fault_injector_eco1 SIGNOFF_CORES=8`` on a clone of commit 8908b57 beside
the locked limits, with run r37's layouts of releases 1.0.1 and 1.1.1 copied into its build folder (their stamps
held). It took 1 h 2 min with a largest resident set of 17.5 GB. The sign-off command passed::

    PASS  frozen       7 of 7 items passed, 321 s
    PASS  slack        36 of 36 items passed, 1423 s
    PASS  ir           2 of 2 items passed, 1446 s
    SIGNOFF PASS fault_injector_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

but two own checks failed, so the release is not signed off, and make exited 2::

    FAIL  clock_layers: 3 of 525 clock nets above the leaves have wires below M6; clock_gate_buffer66_net: wire on
          M4 at (4.17, 236.93) um; clknet_0__035228_: wire on M5 at (269.42, 79.30) um; ...
    FAIL  utilization: 49.7% at the start, wanted 47% to 49%

Release 1.0.1's layout gives the same two (2 clock nets, 49.8%). The clock nets: releases 1.0.1 and 1.1.1 had no
per-net layer setting for their trunks in detailed routing, which the derivative has had since run r19, and short
runs dipped to M2 to M5 beside leaf pins. Commit 036d21f gave both levels that setting
(``flow/settings_release_1.tcl``), and the layouts were run again: release 1.1.1's final timing then missed hold
(``FAIL  final timing: worst setup slack 13.91 ps, hold -1.15 ps``), so the setting was taken back (56c0a67) and run
r37's layouts restored; the clock layer miss stands in ``signoff/pending``. The utilization: the mends add about 3,500 cells to release 1.0's
97,301, and the outline is release 1.0's so that the releases replace 1.0 and 1.1 on the chip, so the start moves
from 48.0% to 49.7%. It stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run r28)
     - Release 1.1.1 (run r41)
   * - Setup SS / hold FF
     - +32.7 / +4.8 ps
     - +26.9 / +5.8 ps
   * - Power, macros, clock
     - 210.8 mW
     - 211.2, 153.9, 10.4 mW
   * - IR drop, worse rail
     - 1.88%
     - 1.88%
   * - Skew, own check (``gen_clk`` / ``port_clk``)
     - 45.9 / 56.0 ps
     - 69.5 / 51.8 ps
   * - Cells, synthesis (sign-off's count)
     - 97,995
     - 100,576
