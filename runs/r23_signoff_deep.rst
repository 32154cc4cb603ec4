r23: release 2.0 signed off from a clean checkout
=================================================

Run r23 is ``make signoff SIGNOFF_LEVELS=fault_injector_deep`` on a clean clone of commit 59519dd, with an
empty build folder, on 4 sign-off cores. It built the derivative from its sources through the final layout,
the GDS and the views, ran our own checks and then the whole sign-off command. The final DEF has sha256
``0f79666d3e4199fe...``, the same as the clean clone of commit 472a932 in run r21, which the picture in the
README shows. Sign-off passed, with the lock compared::

    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 151 of the die's 754 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS fault_injector_deep: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================================= ========================== ==========================
Figure                                    r19                        r23
========================================= ========================== ==========================
Setup, SS                                 +61.5 ps                   +51.9 ps
Hold, FF                                  +2.3 ps                    +8.4 ps
Static IR drop, VDD / VSS                 1.88% / 2.10%              1.88% / 2.10%
Power on the workload                     281.0 mW                   280.9 mW
Register skew (sign-off)                  53.7 ps                    54.7 ps
Skew with macro pins, gen / port          54.5 / 84.8 ps             58.4 / 53.0 ps
Clock nets below M6                       9 of 460                   0 of 465
Cells without fill                        not recorded               110,228
Lines, branches                           99.57%, 98.74%             99.57%, 98.74%
Mutants, control mutants                  96.7%, 90%                 96.7%, 90%
========================================= ========================== ==========================

Own checks
----------

Every own check passed in the run but the scan shift run on the final netlist::

    chain 12  gen_clk   1877  inverts  FAIL: 404 of 2005 bits wrong (0 unknown), the first at shift 3084
    chain 14  gen_clk   1876  true     FAIL: 235 of 2006 bits wrong (0 unknown), the first at shift 3411

The testbench shifts each chain twice, the second time with every clock gate's enable held low, so that only
the scan enable opens the gates. It held them by forcing each gate's ENA pin, which forces the whole net. In
this layout the repairs made one inverter after ``u_rx_port.stage_valid`` drive both ``u_rx_port.u_out_gate``'s
enable and, through one more inverter, the scan input of ``u_rx_port.stage_last``, chain 12's flop 735, so the
force broke the chain there in the second half; a trace of flops 722 to 745 showed the shift failing only at
flop 735, and only after the force. Chain 14 fails the same way. Commit e2140fd forces the gate model's own copy
of the enable, which reaches that gate alone. With it, the run passes on this final netlist, the closed-gate
check still sees every held enable reach its gate, the bad cases (a miswired chain and a gate whose test enable
is tied low) are still refused, and release 1.0's placed and final netlists still pass. The layout is right: the
enable net is functional, and sign-off's shift-mode timing passes.

The own checks were run again on r23's build after commit e2140fd (clone moved on to commit 4d0f7b0, which
changes no build input)::

    PASS  reserved, clock_layers (465 trunk nets), padding (15,521 cells), slvt (4.8%), utilization (51.1%)
    PASS  skew gen_clk: 58.4 ps over 20671 sinks (27 macro clock pins), at most 80 ps
    PASS  skew port_clk: 53.0 ps over 9157 sinks (24 macro clock pins), at most 80 ps
    floorplan: 10 passed, 0 failed; the bad outline and the five bad entry placements refused
    SCAN-SIM PASS: 16 chains, 3882 shifts each, 79 clock gates    (placed netlist)
    SCAN-SIM PASS: 16 chains, 3882 shifts each, 79 clock gates    (final netlist)
    RESET-SIM PASS
    every bad case refused, as it must; make exited 0

The final netlist's equivalence proof, which passed in the run itself, was up to date and not run again.

The sign-off command took 60 minutes, and the whole ``make signoff`` 68.
