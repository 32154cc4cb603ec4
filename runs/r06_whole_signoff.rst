r06: whole sign-off of the final layout
=======================================

The first whole sign-off that ran to its end, on the final layout of commit 251d95c (RTL frozen at 4f827d2),
in both modes (``func`` and ``shift``) at every corner, with ``-j 4``. It took 3,784 s. The verdict was
SIGNOFF FAIL: 25 checks passed and three failed.

::

    PASS  size, structure, design, bench (16 of 16), equiv, crossings, coverage, placement, lvs, grid, macros,
          power, parasitics, electrical (13 of 13), corners, gatesim (24 of 24), exceptions, constrained,
          clocks (16 of 16), sdc, drc, routing, mutants, goals
    FAIL  rtl          5 of 6 items passed, 419 s
            fail macros: only in the final netlist: u_rule_table.g_ram[2].u_sram.u_macro (fakeram_256x64)
    FAIL  slack        34 of 36 items passed, 1665 s
            fail hold/func/FF: -0.002593 ns (at least 0), u_frame_buffer.u_buffer_writer.frame_beats[2]/QN to
                 u_descriptor_fifo.g_entry[0].word[288]/D; 7 of 67051 endpoints miss, by 0.007418 ns in all
            fail hold/shift/FF: the same path; 7 of 65897 endpoints miss
    FAIL  ir           0 of 2 items passed, 1962 s
            fail drop/VDD: 260.85 % (at most 2.5), 1.83e+03 mV at u_frame_buffer.g_bank[0].g_col[7].u_sram.u_macro
            fail drop/VSS: 212.72 % (at most 2.5), 1.49e+03 mV at u_frame_buffer.g_bank[0].g_col[3].u_sram.u_macro
    figures: bench_rx_beats_per_kcycle=1000 bench_egress_latency_cycles=11 bench_line_rate_permille=713
             synth_cells=96324 core_area_um2=68014 cell_area_um2=19405 power_mw=210.16 setup_slack_ns=0.037375
             hold_slack_ns=-0.002593

Setup is met with 37.4 ps at SS. Slew, capacitance and the port buffers pass, and the final netlist is proved
equal to the synthesized one and runs every bench run from four starts. DRC passed on the deck's sample of 146
of 728 windows, with 63,911 markers in the 15 rules that stock blocks also break, which sign-off does not
judge. The mutant check passed with three survivors: the two realigner mutants argued in ``tb/mutants.rst``
and one in the checksum unit's carry-save tree (bit 15 of ``a ^ b`` stuck at 0 in the tree of beat 2).

Causes
------

- ``rtl``. The rule is 192 bits in three ``fakeram_256x64``, as planned, but the design reads only bits 0 to
  79. Bits 80 to 191 are reserved: stored, never read. Sign-off's synthesis of the RTL removes the third rule
  macro, whose outputs nothing reads, while our synthesis keeps every macro. The plan's rule layout stands,
  so the item goes to the pending list.
- ``slack``. Seven ends missed hold at FF by up to 2.6 ps after the ECO's route, which the repair had left
  at its 4 ps margin. The ECO now keeps 8 ps (run r07).
- ``ir``. The average drop was 0.68 V. The via stacks from the M5 straps to the M8 straps stood on only two M8
  rows of each net, 51 stacks a net, so the whole core hung on them. The failed-via report of the grid
  builder gave the reason for the other 975: every stack under a 1.6 um M8 strap is obstructed by the three
  reserved M6 tracks that the strap spans. Narrow M8 straps (0.288 um, centred between two reserved M6
  tracks) now stand between the wide pairs and carry about 460 stacks a net (run r07).

Our own checks on this layout
-----------------------------

============================== ======================================================================
Check                          Result
============================== ======================================================================
Reserved tracks                PASS, 142,863 wire and via shapes on M6 and M7 clear of them
Clock layers                   FAIL, 70 of 562 clock nets above the leaves have wire below M6
Padding                        PASS, 15,502 pin-dense cells keep a free site on each side
SLVT share                     PASS, 4.8% of 111,403 cells
Utilization                    PASS, 48.1% at the start, 51.2% in this layout
Skew                           PASS, 64.2 ps (gen_clk), 46.9 ps (port_clk), macro clock pins included
Floorplan and scan             PASS, 9 of 9
Equivalence, final netlist     PASS
Scan shift, final netlist      PASS, 16 chains, 4,304 shifts each
Reset run (four states)        PASS, and its bad case refused
Bad cases                      layout checks, skew, floorplan and reset run each refused theirs
============================== ======================================================================

What failed or was not checked
------------------------------

- The three failed sign-off items above, and the clock layer check.
- DRC ran on a sample of the die, as the deck does by default.
- The macros have no layout, so DRC and LVS take them as their LEF pins.
