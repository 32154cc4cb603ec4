r11: whole sign-off of the layout with the wider hold margin
==========================================================

Run r11 is the whole sign-off (``-j 4``, ``--record``, about 62 minutes) of the final layout of commit 9f0ea76 (whose flow inputs are those of ba4314e),
built by ``make`` with the flow's pinned thread count. A clean checkout of the same commit rebuilt the layout
byte for byte (the final DEF and netlist have the same SHA-256), and ran our own checks and their bad cases.
The whole run read a GDS left in the build folder from an earlier layout, so its DRC and LVS failed on cells
and wires that the GDS lacked and judged nothing; they were run again, alone, on the GDS that the clean
checkout streamed from the same database (r11b). The whole run was started by a dry run of the sign-off target
(``make -n``), which runs a recipe line that calls make; that is why it skipped the GDS.

Sign-off, whole run::

    PASS  slack        36 of 36 items passed
            setup/func/SS : 0.031136 ns (at least 0), u_descriptor_builder.u_stage4.data_out[41]$_DFF_P_/QN to u_descriptor_builder.out_edit[161]$_DFF_P_/D
            hold/func/FF : 0.006122 ns (at least 0), u_checksum_unit.u_delay_line.register[3].held[485]$_DFF_P_/QN to u_descriptor_builder.u_delay_line.register[1].held[485]$_DFF_P_/D
    PASS  electrical   13 of 13 items passed
            slew/func/SS : 0 pins over; worst hold16508/Y 0.2933 ns (at most 0.32)
    PASS  ir           2 of 2 items passed
            drop/VDD : 1.7084 % (at most 2.5), 12 mV at u_frame_buffer.g_bank[0].g_col[6].u_sram.u_macro
            drop/VSS : 1.1467 % (at most 2.5), 8.03 mV at u_frame_buffer.g_bank[1].g_col[5].u_sram.u_macro
    PASS  routing      6 of 6 items passed
            rules : 0 violations
    PASS  rtl          6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  drc          1 of 3 items passed   (stale GDS, see r11b)
    FAIL  lvs          0 of 3 items passed   (stale GDS, see r11b)
    SIGNOFF FAIL fault_injector (not signed off): 26 passed; failed: drc, lvs

Run r11b is sign-off's DRC and LVS alone on the GDS that the clean checkout streamed from the same database::

    PASS  lvs          7 of 7 items passed
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    FAIL  drc          3 of 4 items passed
            fail rule/V6.S.1-2-3: 3234 of 'Min. spacing between V6 : 45nm' at (142.22, 120.53) in fault_injector, ... and 3231 more;
                 stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)

The new grid's M5-to-M8 stacks had four V6 cuts in a column at the grid builder's own pitch, closer than the
deck's 45 nm. Commit 4d7eb0e sets their cut pitch to 0.08 um (three cuts a stack on V5 and V6, 48 nm apart); run
r12 judges the layout that follows.

Our own checks, on the clean checkout::

    PASS  reserved: 179297 wire and via shapes on M6 and M7 clear of the reserved tracks (495 on M6, 1086 on M7)
    FAIL  clock_layers: 1 of 655 clock nets above the leaves have wires below M6; clknet_0_port_clk: wire on M5 at (140.78, 128.39) um
    PASS  padding: 16150 cells with 6 or more signal pins keep a free site on each side (fill and taps do not count)
    PASS  slvt: 114074 cells: L 11132 (9.8%), R 98638 (86.5%), SL 4304 (3.8%); at most 35% SLVT
    PASS  utilization: L-shaped core 51032 um2; start 48.7%; this layout 51.9%
    PASS  skew gen_clk: 46.9 ps over 25044 sinks (19 macro clock pins), at most 80 ps
    PASS  skew port_clk: 55.9 ps over 8365 sinks (16 macro clock pins), at most 80 ps
    SCAN-SIM PASS: 16 chains, 4304 shifts each, 92 clock gates   (placed and final netlists)
    RESET-SIM PASS

The floorplan check passed its nine items, the final netlist was proved equal to the RTL, and every bad case
(six layout cases, the late register for skew, the square outline, the miswired chains, the gate without test
enable, the port without reset) was refused.

The one own miss is the port clock's root net, which drops to M5 for 0.5 um where it turns round the notch's
inner corner. A keep-out of the lower layers at the corner (tried on this layout's placement) made 12 nets
fail and two delay cells break the slew limit, so it was not kept.

===================================== ===================== =====================
Figure                                r10 (d9ec2ed)         r11 (9f0ea76)
===================================== ===================== =====================
Setup at SS (func)                    +44.2 ps              +31.1 ps
Hold at FF (func and shift)           -0.16 ps, 1 end       +6.1 ps
Slew, capacitance                     pass                  pass, worst 0.293 ns
IR drop VDD / VSS                     1.32% / 1.16%         1.71% / 1.15%
Clock nets with wire below M6         2 of 655              1 of 655
Skew gen / port                       45.9 / 53.6 ps        46.9 / 55.9 ps
Cells placed                          112,295               114,074
Power (TT, workload)                  210.6 mW              210.8 mW
===================================== ===================== =====================

The ECO's wider hold margin (12 ps) took hold at FF from -0.16 to +6.1 ps. It added hold buffers, and setup
at SS fell by 13 ps, most of it on the descriptor builder's stage 4 to its output edit.
