r43: release 2.1.1's gen_clk skew, and the clock trunk layers and starting utilization of releases 1.0.1 and 1.1.1
====================================================================================================================

Run r43 lays out releases 1.1.1 and 2.1.1, and then release 1.0.1, with ``make LEVEL=<level> THREADS=4 final``,
two levels at a time, and judges each with ``make LEVEL=<level> skew``, ``layout-checks`` and ``check-floorplan``.
At commit 290492f both levels wrote run r37's final DEFs byte for byte at four threads (f2985816... and
a77c08d5...), so those layouts are the starting figures below.

Release 2.1.1's gen_clk skew
----------------------------

A probe of the clock tree stage on release 2.1.1's placement read the registers' arrivals after each step
(placement estimate, slow corner):

.. list-table::
   :header-rows: 1

   * - After
     - gen_clk registers, mean (min to max)
     - port_clk registers, mean (min to max)
   * - tree
     - 270.9 ps (263.7 to 282.3)
     - 233.9 ps (227.0 to 240.5)
   * - macro groups
     - 306.6 ps (298.2 to 322.8)
     - 249.6 ps (234.8 to 260.4)
   * - clock gate drivers
     - 317.8 ps (299.9 to 339.0)
     - 262.0 ps (214.0 to 282.1)

The frame buffer's write group took its target (252.2 ps) from a register mean of 277.2 ps. A chain of none from
the nearest branch came 47 ps late, so the search moved to an earlier branch, hung the group's driver on it with
a chain of none, and stopped at 263.8 ps, within 12 ps of that target. The wire to the driver, on a branch high in
the tree, made every register below it 29 ps later, and the target was never taken again. The gate drivers then
added 11 ps, so the group's pins ended 75 ps before the latest register at placement and 82.3 ps before it after
routing::

    FAIL  skew gen_clk: 82.3 ps over 20856 sinks (27 macro clock pins), at most 80 ps
          earliest 238.6 ps at u_frame_buffer.g_bank[1].g_col[5].u_sram.u_macro/wclk
          latest   320.9 ps at u_descriptor_builder.out_edit[167]$_DFF_P_/CLK

Commit b696a89 chooses every group's chain by the clock's skew with that chain hung, and takes an earlier source
only while no chain keeps the pins before the registers' mean measured the same way. Release 2.1.1 also gets the
gate latency tolerance of 20 ps that release 2.2.1 has. Two trials came before it. Chains chosen from the nearest
branch alone met gen_clk (54.9 ps) but left port_clk at 82.7 ps, with the gated port registers 43 ps early and
the frame buffer's read group late. With the tolerance added, release 2.1.1 passed (53.8 and 66.5 ps), but
release 1.1.1's write group had no chain before the registers' mean at its nearest branch, took the one with the
least skew 30 ps after it, and missed gen_clk at 89.8 ps. With the earlier source, release 2.1.1's write group
takes a chain of none at 277.2 ps against registers at 286.8 ps, and release 1.1.1's takes a chain of one at
355.6 ps against 365.9 ps.

Clock trunk layers of releases 1.0.1 and 1.1.1
----------------------------------------------

Release 1.1.1's layout checks found three trunk nets below M6::

    FAIL  clock_layers: 3 of 525 clock nets above the leaves have wires below M6; clock_gate_buffer66_net: wire on
          M4 at (4.17, 236.93) um; clknet_0__035228_: wire on M5 at (269.42, 79.30) um; clknet_4_9__f_port_clk: wire
          on M3 at (124.27, 124.11) um

The layer range binds the global router only. The detailed router ran ``clknet_0__035228_`` along M6 and reached
three of its eleven leaf buffers, which stand in other rows, by M5 runs of 1.4 to 3 um. It wired the two other
nets, spans of 2.2 and 1.5 um from driver to load, on M2 to M4. Commit 6f52cb9 gives releases 1.0.1
and 1.1.1 the router's per-net layers for the trunk nets, as in the derivative.

Alone, that setting gave run r41's trial figures again (+13.91 ps setup, -1.15 ps hold).
The miss is at ``u_frame_buffer.g_bank[1].g_col[1].u_sram.u_macro/wdata_in[4]``. The third ECO round began with
it at +18.97 ps, above the repair's margin. The repair then swapped ``hold15863``, a hold buffer on the same
inverter output, from RVT to SLVT, and the round took up the wires of every net on it. The inverter's net was
routed again with 14.9 fF in place of 21.1 fF, and its wire delay to the macro fell from 30.1 to 7.1 ps. A swap
between threshold voltages keeps the cell's size and pin shapes, so commit 0bda973 leaves such a cell and its
wires in place.

Results
-------

Own final timing (SS setup, FF hold) and own checks on the final layouts:

.. list-table::
   :header-rows: 1

   * - Release, layout
     - Setup / hold (ps)
     - Skew gen_clk / port_clk (ps)
     - clock_layers
     - Start utilization
   * - 2.1.1, r37 (290492f)
     - +25.49 / +12.08
     - 82.3 (FAIL) / 74.2
     - pass (491 nets)
     - 48.8%
   * - 2.1.1, b696a89
     - +54.73 / +12.09
     - 49.0 / 51.5
     - pass (503 nets)
     - 48.8%
   * - 1.1.1, r37 (290492f)
     - +12.76 / +10.66
     - 69.5 / 51.8
     - FAIL (3 of 525)
     - 49.7% (FAIL)
   * - 1.1.1, trunk layers alone
     - +13.91 / -1.15 (FAIL)
     - 71.1 / 53.2
     - pass (525 nets)
     - 49.7% (FAIL)
   * - 1.1.1, b696a89
     - +9.60 / +10.41
     - 62.6 / 53.6
     - pass (526 nets)
     - 49.7% (FAIL)

Starting utilization
--------------------

The floorplan and layout checks divide the synthesized netlist's cell area, each register counted as its scan
twin, plus the macros, by the L-shaped core: the die less the core margin on every side, less the notch. For
release 1.1.1 that is 18,786 um2 of cells and 6,601 um2 of macros over 51,032 um2 (49.75%). 49% needs 381 um2
less, or 777 um2 more core. The flow adds nothing that the check counts, since it reads the synthesized netlist.
Registers as SDFH take 12,393 um2 of the cells and inverters another 1,192 um2. We tried these levers:

.. list-table::
   :header-rows: 1

   * - Lever
     - Start
     - Why it was not taken
   * - Core margin of 5 rows (1.35 um) in place of 8, same die
     - 48.9%
     - the frozen table keeps the outline, which is the die and the core, and the strap offsets count from the core's corner, so M8 and M9 would move
   * - Core margin of 2 rows
     - 48.1%
     - the same
   * - Synthesis for least area
     - 49.73%
     - 10 um2 less
   * - Synthesis at high effort
     - 49.75%
     - the same netlist
   * - Synthesis without the keep policy for registers
     - 47.5%
     - 1,410 registers merged or removed, which the sign-off's RTL check and the equivalence pairing cannot follow

None of them is a sound change of the flow, so releases 1.0.1 and 1.1.1 stay in the pending list. The new mends'
netlists will be about 1,500 to 3,000 cells larger, or 0.5 to 1.1 points more at the average cell's area.

Not run
-------

No whole sign-off ran. The layouts of releases 2.0.1 and 2.2.1 were not run again with these commits, and both
also take the changed ECO rounds and chain choice.
Release 1.0.1's layout with the three commits stopped in its second ECO round when the shared disk filled, so its
figures above are the starting ones only. Every level was laid out again with these commits on the mended RTL in
run r44.
