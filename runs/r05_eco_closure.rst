r05: first whole sign-off, a broken scan reorder, and the ECO on extracted parasitics
======================================================================================

The whole sign-off was started on the final layout of commit e9d3e73 (the flow of r04) with ``-j 4``. It was
stopped after 1,724 s, once its first failures had shown a functional fault in the layout. This record gives
what that run found, the fixes, and the checks on the layout that followed (commit 251d95c), on which r06 is
the whole sign-off.

Sign-off on the r04 layout (stopped)
------------------------------------

::

    PASS  size, structure, design, bench, coverage, crossings, lvs, placement, grid, parasitics, corners, macros
    FAIL  rtl          4 of 6 items passed, 406 s
            fail registers: 5 of 32812 registers' next states differ from the RTL:
                 u_egress_reader.u_prefetch.g_entry[0].stored[141], ..., u_rewrite_unit.decoded_data[141],
                 u_rx_port.out_data[259]
    FAIL  equiv        4 of 6 items passed, 575 s
            fail macros: 1 of 2561 macro inputs differ from the synthesised netlist:
                 u_rule_table.g_ram[2].u_sram.u_macro/wd_in[3]
    ERROR power, ir    the workload test=workload fails on the final netlist
    FAIL  gatesim      12 of 24 items passed: every run fails on the final netlist, none on files.synth
    FAIL  electrical   fail port_buffers: 20 ports meet logic with no buffer or pad between
    FAIL  slack        fail hold/func/FF: -0.008619 ns, 67 of 67051 endpoints miss
                       fail hold/shift/SS: -0.047414 ns, scan_in[7] to ...register[2].held[266]/SI
                       fail hold/shift/FF: -0.034054 ns, 79 of 65897 endpoints miss

The run was stopped before routing, DRC, mutants and the remaining checks.

The scan reorder changed the logic
----------------------------------

The placed netlist is proved equal to the RTL in CI, so the fault came later. The equivalence checker found the
clock tree stage's netlist already unequal, with the same points. The reorder of r04 moved the input of the
pin that led a chain out to its scan output onto the chain's new last register. On chains 8, 12 and 13 that
pin belonged to a buffer that the placement repair had put on the old last register's output, and that buffer
also drove logic (``buffer_read_data[141]``, ``stage_data[259]`` and a rule word bit). The logic behind it then
read another register.

The chain now leaves through the buffer that drives the scan output alone, or through the port itself. The
clock tree netlist and the final netlist are proved equal to the RTL. The flow gained a target for the final
proof (``equivalence-final``), and ``make signoff`` runs it and the scan shift run on the final netlist with
the reordered chains (16 chains pass, 4,304 shifts each).

The same session's bench found a simulator fault. Tunnel frames with random tags and options gave an inner
IPv4 total length with its low five bits set in Verilator, and the right one in the other simulator. Verilator
5.046 splits the write of the next field of the parser's stage record into 32-bit words and spills into
``iip_total[4:0]``. Its ``-fno-expand`` or a change of the order of the two writes cures it. The RTL now writes
the two fields in the other order, with a comment, and synthesis gives the same netlist as before.

ECO changes
-----------

- Port buffers. Every input must meet only buffers or inverters, and every output must be driven by one. The
  ECO puts a buffer beside the pin of each port that has none: 23 ports, which are the two reset pins, the
  four handshake ports, three ``rx_data`` bits and 14 scan inputs.
- Shift hold. The chain inputs get their shift-mode hold budget in the ECO, after the functional repair, and a
  second hold repair. The flow reads only the functional constraints, where these ports have no delay.
- Parasitics. The layout tool's extractor refuses the routed database over the router's markers at the
  notch, so OpenROAD extracts the routed DEF (``flow/extract.tcl``) and the ECO repairs on that SPEF. Nets that
  the repair changes fall back on estimates.
- Route. The router stops once its count of violations no longer falls. It is called again while the count
  still falls; the second call closed the route to the notch markers alone.
- Macro clocks. The macro clock pins were placed 45 ps ahead of the registers' mean, which gave a skew of
  93.4 ps on ``gen_clk`` and 83.4 ps on ``port_clk``. The lead is now 25 ps.

Results
-------

=============================== ================ ================ ================ ================
Figure                          r04 layout       after port       final, 251d95c   limit
                                                 buffers and
                                                 shift hold
=============================== ================ ================ ================ ================
Setup (SS, func)                n/a (stopped)    +37.4 ps         see r06          0
Hold FF func                    -8.6 ps, 67      -8.9 ps, 66      see r06          0
Hold shift                      -47.4 ps (SS)    -8.9 ps (FF)     see r06          0
Ports without a buffer          20               0                0                0
Slew (SS)                       n/a              6 pins over,     see r06          0.32 ns
                                                 0.378 ns worst
Skew gen / port                 93.4 / 83.4 ps   64.2 / 46.9 ps   64.2 / 46.9 ps   80 ps
Equivalence, final netlist      not equal        equal            equal            equal
=============================== ================ ================ ================ ================

The middle column is sign-off's ``slack`` and ``electrical`` checks (run ``r05_slack``) on the layout of the
ECO with estimated parasitics. Skew is our own measurement (``make skew``) at SS on the extracted layout,
macro clock pins included. Its first run in the layout tool failed: the tool's extractor refused the layout,
counting 28 nets as touching another net's metal where the router and sign-off's routing check report no
short. The skew script now runs in OpenROAD, whose extractor reads it.

Clock trunks below M6
---------------------

Our layout check finds 70 of 562 clock nets above the leaves with wire below M6 away from their pins (the
check allows 1 um around a pin). Their global routes keep to M6 and M7 outside the pin cells. The detailed
router leaves the guides on some of them, up to 26 um of M4 at 42 um from any pin. We tried routing these nets
first, with and without timing (71 nets), and taking up their wires in the ECO and routing them again (223
nets). Neither helped, and the miss stays open. The router also reports that on M6 and M7 it keeps the least
width on 34,688 um of wire of the trunk rule, because the vias under a double-width wire would have to be as
wide as the metal. The double spacing holds where the wire runs free of pins.

What failed or was not checked
------------------------------

- The hold and slew figures of the final layout are in r06, since the ECO's own report uses estimates for
  every net after the route.
- The clock trunk layer check fails, as above.
