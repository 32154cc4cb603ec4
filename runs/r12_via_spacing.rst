r12: the grid's via spacing and the third ECO round
===================================================

Run r11b found 3,234 V6 spacing markers in the grid's M5-to-M8 stacks. Commit 4d7eb0e gives the stacks a cut
pitch of 0.08 um, and the layout was built again from the power stage. Its second ECO round then left one
delay cell over the slew limit on our own extraction (0.376 ns), so commit d7c7033 adds a third ECO round on
the second round's extraction. That round closed the pin but its route took another net, from delay cell
hold16496 to a write data pin of the frame buffer, round the macro, and left that cell at 0.369 ns on our
extraction. Run r12 is sign-off's DRC, LVS, routing, IR, slack, electrical and clock checks on this final
layout (commit d7c7033, ``-j 6``). The other checks were not run on it: the RTL, bench, coverage, mutants,
power and gate-level simulation are those of r11, whose netlist differs from this one only by the ECO's
buffers and the grid.

::

    PASS  lvs          7 of 7 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst hold16496/Y 0.3592 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst hold16496/Y 0.3592 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 146 of the die's 728 windows; --seed draws others
    PASS  ir           2 of 2 items passed

The worst slacks in its timing reports are +32.7 ps for setup at SS and +4.8 ps for hold at FF, in both modes.
Its voltage files give 13.1 mV (1.88%) of drop on VDD and 8.8 mV (1.25%) on VSS, both at the frame buffer.
Its routing and clock checks had not finished when this record was written (sign-off's routing check took an
hour in the whole runs); they are not counted as passed here.

Our own checks on the same layout all passed, the clock layer check included, and every bad case was refused::

    PASS  reserved: 180389 wire and via shapes on M6 and M7 clear of the reserved tracks (495 on M6, 1086 on M7)
    PASS  clock_layers: 655 clock nets above the leaves (1305 leaf nets) route on M6 and M7, dropping below only within 1.0 um of their pins
    PASS  padding: 16150 cells with 6 or more signal pins keep a free site on each side (fill and taps do not count)
    PASS  slvt: 114016 cells: L 11132 (9.8%), R 98558 (86.4%), SL 4326 (3.8%); at most 35% SLVT
    PASS  utilization: L-shaped core 51032 um2; start 48.7%; this layout 51.9%
    PASS  skew gen_clk: 45.9 ps over 25044 sinks (19 macro clock pins), at most 80 ps
    PASS  skew port_clk: 56.0 ps over 8365 sinks (16 macro clock pins), at most 80 ps
    SCAN-SIM PASS: 16 chains, 4304 shifts each, 92 clock gates   (placed and final netlists)
    RESET-SIM PASS; the final netlist proved equal to the RTL; the floorplan check's nine items pass

The clock layer check passes here although no clock step changed: the port clock's root net found an M6 and
M7 route round the notch corner once the stacks' pads moved.

===================================== ===================== =====================
Figure                                r11 (9f0ea76)         r12 (d7c7033)
===================================== ===================== =====================
DRC                                   not judged (r11b:     passes
                                      3,234 V6 markers)
LVS                                   passes (r11b)         passes
Setup at SS                           +31.1 ps              +32.7 ps
Hold at FF                            +6.1 ps               +4.8 ps
Slew                                  passes, 0.293 ns      1 pin at 0.359 ns
IR drop VDD / VSS                     1.71% / 1.15%         1.88% / 1.25%
Clock nets with wire below M6         1 of 655              0 of 655
Cells placed                          114,074               114,016
===================================== ===================== =====================

CI (``.ci/run`` on a clean clone of commit d7c7033, empty HOME) passed its 16 steps in 18 minutes 38 seconds.
