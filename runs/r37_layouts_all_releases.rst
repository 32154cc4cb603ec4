r37: releases 1.0.1 to 2.2.1 laid out from synthesis
=====================================================

Run r37 lays out every level from its patched copy (``make LEVEL=<level> final``, six threads, in the working
folder), at commits 1c40016 (sources and mends) and 8a18974 (clock tree stage), with the ECO rounds of 0fbdfff.
Releases 1.1.1 and 2.1.1 are no longer ECOs on their release's routed database: they take the same flow as the
other levels, with the pins of ``mend/pins_release_1_0.txt`` and ``mend/pins_release_2_0.txt``.

Three faults of the flow
------------------------

The new netlists stopped the flow three times, each in a script that had met only the released netlists:

- Release 2.1.1's clock tree stage stopped in ``flow/macro_clocks.tcl``: "no branch of gen_clk arrives by 36.4 ps".
  The macro group's target lay 110 ps before any branch of the tree. The group now takes the earliest branch
  (48.5 ps), since no source can bring its pins sooner, and comes late by the difference (commit 8a18974).
- Release 2.2.1's clock tree stage stopped in ``flow/scan_order.tcl``: "chain 3 does not end at scan_out[3]". Repair
  had put a ``CKINVDCx16`` between the chain's last register and its port, and the reorder followed only cells
  named ``INV``. It now follows clock inverters too (8a18974), and so does the floorplan check's chain trace
  (25091b0), which refused the same chain on the placed layout in run r38.
- Release 1.0.1's first ECO round left 223 violations on M6 and the cuts beside it, over the pin edge of the frame
  buffer's first macro column (x 179 to 186 um, y 8 to 55 um), through five router calls, and extraction then
  refused the layout (RCX-0577, 112 shorts). The round now takes up the wires of the nets that the violations
  name and routes them again from their guides, up to twice (0fbdfff): 189 nets, then 56 violations, then none::

      route call 5 leaves 223 violations
      eco: wires of 189 nets with violations taken up
      route call 1 leaves 56 violations
      route call 2 leaves 0 violations

  Releases 2.0.1, 2.1.1 and 2.2.1 ran their ECO rounds again with that script and wrote the same final DEFs, byte
  for byte, since their rounds leave no violation.

Release 2.1.1's clock tree
--------------------------

Release 2.1.1's register tree came about 75 ps faster than the other levels' (register mean near 277 ps at
placement, against 340 to 370 ps), so its macro groups' targets lay earlier than any branch could bring them. Its
own skew check then failed on ``gen_clk`` (run r40, stopped once the own checks showed it)::

    FAIL  skew gen_clk: 92.5 ps over 20856 sinks (27 macro clock pins), at most 80 ps
          earliest 236.2 ps at u_frame_buffer.g_bank[1].g_col[3].u_sram.u_macro/wclk
          latest   328.7 ps at u_descriptor_store.g_store_bank[0].g_store_column[1].u_sram.u_macro/wclk

The entry group's chain, chosen by the domain's skew at placement, had put its pins 47 ps after their target
(chain of 1, mean 298.4 ps against 251.6 ps). Commit 42f7c1c chooses an entry group's chain among those that do
not bring the pins after the registers' mean, and a group that takes the earliest branch keeps a chain of none
from it. The second layout of release 2.1.1 takes chain 0 (mean 268.9 ps), and its own checks give::

    PASS  final timing: worst setup slack 25.49 ps, hold 12.08 ps, no electrical violation
    FAIL  skew gen_clk: 82.3 ps over 20856 sinks (27 macro clock pins), at most 80 ps
          earliest 238.6 ps at u_frame_buffer.g_bank[1].g_col[5].u_sram.u_macro/wclk
          latest   320.9 ps at u_descriptor_builder.out_edit[167]$_DFF_P_/CLK
    PASS  skew port_clk: 74.2 ps over 9444 sinks (24 macro clock pins), at most 80 ps

The frame buffer's write group now sets the early end: 263.8 ps at placement against a target of 252.2 ps, and
238.6 ps after routing, while the registers came later. The miss of 2.3 ps stands in ``signoff/pending``; a
later chain for that group, judged after routing, is the next step. The other levels take neither changed branch
(none of their trees left a group without an early branch, and their entry chains stay before the registers'
mean), so their clock trees are the same; the other four levels ran their tree stage again at 42f7c1c to show it
(below).

Results
-------

Own final timing (``flow/timing_report.tcl`` on the final extraction, SS setup and FF hold):

.. list-table::
   :header-rows: 1

   * - Release (level)
     - Cells, synthesis / layout
     - Setup / hold (ps)
     - Final DEF (sha256)
   * - 1.0.1 (``fault_injector``)
     - 100,843 / 119,968
     - +12.4 / +11.4
     - 0eca0a31eb043509...
   * - 1.1.1 (``fault_injector_eco1``)
     - 100,595 / 118,549
     - +12.8 / +10.7
     - f2985816d8221e42...
   * - 2.0.1 (``fault_injector_deep``)
     - 94,971 / 113,334
     - +31.2 / +12.1
     - 7565caf6f2987a3c...
   * - 2.1.1 (``fault_injector_deep_eco1``), second layout
     - 95,058 / 109,300
     - +25.5 / +12.1
     - a77c08d514b26cec...
   * - 2.2.1 (``fault_injector_low_power``)
     - 94,862 / 114,537
     - +49.7 / +6.1
     - 591a7d7478291646...

Layout cells leave out fill and taps. A trial layout of release 1.1.1 before the wrapped pad's mend passed
sign-off's frozen table against the released 1.0 DEF (7 of 7). Releases 1.0.1 and 1.1.1 have less setup margin
than the released 1.0 (+32.7 ps at sign-off). Release 1.0.1's worst setup endpoint is ``u_tx_port.tx_keep[24]``
(+12.4 ps), a ``port_clk`` path that the mends do not change, and the tail pass's registers start at +26.2 ps
(``u_egress_reader.read_address[7]``).

Not run here: the whole sign-off of each level (runs r38 and later), and the layouts' pictures but for release
2.2.1's (``runs/layout_low_power.png``, ``make LEVEL=fault_injector_low_power lp-picture``).

After commit 42f7c1c, the tree stage of releases 1.0.1, 1.1.1, 2.0.1 and 2.2.1 ran again and wrote the same
database, byte for byte, so no later stage ran again and their final DEFs kept the hashes above.
