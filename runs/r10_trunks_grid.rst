r10: clock trunks, the macro grid and the notch pins, first whole sign-off
=========================================================================

Run r10 is a whole sign-off (``-j 4``, 3,870 s) of the final layout of commit d9ec2ed, the first layout with the
frame selection RTL, the new supply grid, the clock gate buffers and the notch pins held back while routing.
Its DRC and LVS ran on a GDS left from an earlier layout, because the sign-off target did not yet build the GDS
before the command ran, so both failed on cells and wires that the GDS lacked. They say nothing about this
layout. The target now builds the GDS and the views first.

::

    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
            pass drop/VDD: 1.3213 % (at most 2.5), 9.25 mV at u_frame_buffer.g_bank[0].g_col[2].u_sram.u_macro
            pass drop/VSS: 1.1591 % (at most 2.5), 8.11 mV at u_frame_buffer.g_bank[1].g_col[1].u_sram.u_macro
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.000159 ns (at least 0), u_checksum_unit.u_delay_line.register[3].held[423]$_DFF_P_/QN
                 to u_descriptor_builder.u_delay_line.register[1].held[423]$_DFF_P_/D; 1 of 68175 endpoints miss
    PASS  routing      6 of 6 items passed
    FAIL  drc          1 of 3 items passed
            fail gds/cells: 1413668 cells differ between the GDS and the database
    FAIL  lvs          0 of 3 items passed
    figures: synth_cells=97282 power_mw=210.58 setup_slack_ns=0.044165 hold_slack_ns=-0.000159

The hold miss is on a path between two gated branches of ``gen_clk``. The ECO timed the same path at +8.37 ps
with the same extraction (we extracted the layout with sign-off's via resistances and corner to check). The
difference is in the clock paths: sign-off has the capture branch 9.3 ps later, most of it in the leaf
buffer, whose delay it gives as 56.5 ps against the ECO's 51.3 ps, at the same load and slew. The next few
endpoints in sign-off's report sit 1 to 5 ps above zero where the ECO saw at least 6.7 ps. The ECO's hold
margin went from 8 to 12 ps to cover that gap (commit ba4314e).

The clock layer figure is our own check on the same layout, and the skew our own measurement.

=============================== ============================== ==============================
Figure                          Before (r07, 7792909)          After (r10, d9ec2ed)
=============================== ============================== ==============================
IR drop VDD / VSS               35.2% / 31.5%                  1.32% / 1.16% (9.25 / 8.11 mV)
Slew                            2 pins over                    none over
Hold at FF                      -0.6 ps, 1 end                 -0.16 ps, 1 end
Setup at SS                     +42.0 ps                       +44.2 ps
Router markers                  1,162 at the notch pins        0
Clock nets with wire below M6   74 of 562                      2 of 655
Skew gen / port                 64.2 / 46.9 ps                 45.9 / 53.6 ps
``rtl:macros``                  fails                          passes
Power                           210.4 mW                       210.6 mW
=============================== ============================== ==============================

Not judged in this run: DRC and LVS of this layout (stale GDS, above).
