r21: closure of the derivative's clocks and hold
================================================

The derivative's first full pass (run r19) left two of our own checks failing on its final layout, clock layers
and skew, and sign-off's hold at the fast corner at +2.3 ps. This run found the cause of each, fixed it in the
flow, and judged the fixes on full layouts of the derivative (commits a2b6efc and 92f1cc2). Every fix that
release 1.0 would also take is switched on by the derivative's own settings (``flow/settings_deep.tcl``) or
fires only on a layout that has the fault, and releases 1.0 and 1.1 were rebuilt with the changed scripts.

Clock nets below M6
-------------------

r19's rule report, repeated on the same flow here before any change::

    FAIL  clock_layers: 9 of 460 clock nets above the leaves have wires below M6
     gen_clk: wire on M2 at (0.47, 129.17) um
     clock_gate_buffer43_net: wire on M3 at (11.99, 88.40) um
     clock_gate_buffer41_net: wire on M2 at (11.52, 88.24) um
     clock_gate_buffer38_net: wire on M3 at (12.06, 85.49) um
     clock_gate_buffer64_net: wire on M3 at (140.22, 167.04) um
     clknet_0__031522_: wire on M5 at (274.22, 82.56) um
     clknet_0__031510_: wire on M5 at (153.65, 129.09) um
     clknet_2_1__f__031506_: wire on M5 at (133.92, 180.58) um
     clknet_0__031555_: wire on M5 at (94.27, 61.19) um

Root buffer. The ``gen_clk`` pin is on the west edge at y = 129.18 um. The tree builder put the root buffer at
x = 2.27 um, 1.8 um from the pin, and its one load, the first branch, at (68.6, 89.9) um. The router joined pin
and buffer on M2. The tree stage now moves a root buffer that stands within 10 um of its pin halfway to the mean
of its loads, here to (34.46, 109.61) um, so both nets are long and climb to M6 at once. In release 1.0 the root
stands 75 um inside and the rule does not fire.

Clock gate buffers. The sixteen clock gates of the rule table's flag groups stand within a few microns of each
other at x = 10 to 13 um, y = 84 to 90 um, among their gate buffers, the gated trees' fixed root buffers and the
flag registers. The tree stage puts each gate buffer in the row above or below its gate, and legalisation then
pushed the buffer, or the gate, up to 2 um away, where the buffer was fixed. The same happened at the egress
reader's entry gate beside the notch edge, among the tx registers. For the derivative, two more rounds now put
each span left on the nearest spot beside its partner that no fixed cell or blockage takes, and fix both cells
before legalisation, which then moves the other cells. The spans of 0.8 to 3 um left fell from 31 to 9 and 7,
and the router keeps those within 1 um of their pins.

Trunk runs on M5. The global router routed the four nets on M6 and M7 as set, with each drop to a leaf on M7:
``clknet_0__031522_`` drops on M7 in the gcell column at x = 274.74 to 275.31 um. The detailed router left the
guides and ran the drops on M5 straight above the leaf pins, up to 4.3 um long. At several of them the pin
stands beside a reserved M7 track (the pin at x = 199.98 um, the track at 199.936 to 199.968 um), and the other
gated trees of the tx registers take the M7 tracks near the rest. The layer setting for clocks binds only the
global router. The derivative now holds its trunk nets to M6 and M7 in every routing step with the layout
tool's per-net layer setting (``tools/clock_routing.tcl``), which the detailed router keeps apart from the way
into a pin.

Skew with the macro pins
------------------------

In r19 the entry macros' ``port_clk`` group aimed at 25 ps ahead of the registers' mean. The nearest branch
brought it 25 ps late with no chain buffer, so the stage moved to an earlier branch, which came 24 ps early, and
one chain buffer from there overshot again. It kept the early one, 24 ps before the register window. The stage
now chooses the entry groups' chain by the clock's skew with the macro pins, among chains that leave the paths
from the macros 20 ps of setup::

    entry chain of 0 on port_clk: skew 25.0 ps, slack from the macros 385.8 ps
    entry chain of 1 on port_clk: skew 36.7 ps, slack from the macros 355.7 ps
    entry chain of 2 on port_clk: skew 60.2 ps, slack from the macros 331.3 ps
    entry chain of 3 on port_clk: skew 82.5 ps, slack from the macros 308.5 ps
    macro group port_clk fakeregfile_128x64 entries: 8 pins at 327.4 to 330.2 ps, mean 328.8, target 303.0, chain of 0

These are the tree stage's estimates before repair. The slack is read there with the port budgets not yet
counted from the tree, and the final paths from the entry macros are in the table below.

Hold at the fast corner
-----------------------

Sign-off's worst hold ends at FF are ``rx_`` inputs into the rx port's entry registers. Their budget counts from
the register whose clock arrival is nearest the mean (the constraints' ``at_mean_arrival``). Our stages read the
constraints before the extraction and chose ``u_header_parser.u_delay_line.register[3].held[112]`` at 188.4 ps;
sign-off, on the final extraction, chose ``u_rx_port.g_entry[1].word[199]`` at 178.7 ps. The same path read
+18.2 ps in our report and +4.9 ps in sign-off's: 9.7 ps from the reference and 7.7 ps from the port buffer,
which sign-off times faster. The derivative now reads the constraints again once the extraction is loaded, in
the ECO rounds, the slew round and the final report. Four ECOs from the same routed layout measured the choice:

========================================= =========== =========== ============ =========== ==============
ECO rounds                                Own setup   Own hold    Sign-off FF  Delay cells Cells (no fill)
                                          (ps)        (ps)        hold (ps)
========================================= =========== =========== ============ =========== ==============
margin 12 ps (release 1.0's)              +43.4       +9.3        not run      6,903       110,052
margin 18 ps                              +34.5       +17.3       +4.9         12,220      115,377
margin 18 ps, reference on extraction     +34.5       +17.7       +12.4        12,768      115,922
margin 12 ps, reference on extraction     +43.4       +12.1       +8.4         7,083       110,228
========================================= =========== =========== ============ =========== ==============

Sign-off's hold is the least over both modes and all three corners, and sign-off's setup was +46.6, +46.7 and
+51.9 ps in the last three rows. Against r19's +2.3 ps with the 12 ps margin, the 18 ps margin cost 5,325 cells
(5,317 of them delay cells) and 9 ps of setup for 2.6 ps of sign-off hold, and choosing the reference on the
extraction cost 176 cells for 6.1 ps. The derivative keeps release 1.0's 12 ps margin with the reference on
the extraction. The margin-18 rows were run at the flow's 6 threads, and the last row's ECO rounds at 5.

Results
-------

================================ ================ ================ ================================
Figure                           r19              r21, first       r21, final flow (472a932)
================================ ================ ================ ================================
Clock nets below M6              9 of 460         0 of 465         0 of 465
Skew gen_clk / port_clk (ps)     54.5 / 84.8      58.5 / 52.9      58.4 / 53.0
Own final setup / hold (ps)      +52.2 / +11.4    +34.5 / +17.3    +43.4 / +12.1
Sign-off setup / hold (ps)       +61.5 / +2.3     +46.6 / +4.9     +51.9 / +8.4
Cells without fill               not recorded     115,377          110,228
================================ ================ ================ ================================

The first layout of this run had the 18 ps margin and no re-read of the constraints. The final flow's layout was
built from a clean clone of commit 472a932, whose final DEF equals the ECO variant's above; its rule report
(reserved tracks, clock layers, padding, SLVT 4.8%, utilization), skew and final timing pass. Sign-off's slack
and electrical checks (``signoff run --only slack,electrical``) passed on both layouts, and the floorplan check
refused each of its five new bad entry placements. Paths from the entry macros keep +423.8 ps of setup at SS on
our final extraction, and paths into them +179.9 ps (read address) and +309.7 ps (write data).

Releases 1.0 and 1.1
--------------------

A clean clone with the changed scripts rebuilt release 1.0's final DEF with sha256 ``5e5bd7ff8b1b8e92...`` and
the ECO's with ``41378b4aa8d10373...``, the hashes of run r17. In release 1.0's tree stage no root buffer
moves and no mending round runs, and its routing steps get no per-net layers.

ECO DRC windows
---------------

``scripts/drc_window_chance.py`` counts the signal wire shapes of the ECO's final layout in each of the 728
windows and simulates 20,000 draws of 146 windows weighted by them. The windows are those of
``scripts/eco_windows.py``, 28 columns and 26 rows of equal size; a first count on square 10 um windows from the
origin gave 77, 116, 248 and 300 shapes and was corrected::

    728 windows, 146 a draw, 1093832 signal wire shapes, 20000 simulated draws
    window 0,0: 74 shapes, chance per draw 0.0132
    window 0,1: 114 shapes, chance per draw 0.0178
    window 0,2: 234 shapes, chance per draw 0.0390
    window 0,3: 281 shapes, chance per draw 0.0478

The weighting by signal wiring is how the draw is described to us; the count of shapes is our own stand-in for
it. The four windows are drawn rarely, not never, and the row in ``signoff/pending`` says so.

CI
--

``.ci/run`` on a clean clone of commit 472a932, with an empty HOME, passed 26 steps of 26 in 18 minutes 17 seconds,
with the five new bad entry placements refused in the derivative's chain.

Not checked
-----------

- The ECO comparison's sign-off figures are from ``--only slack,electrical``, not whole runs.
- The entry chain's slack is the tree stage's estimate.
