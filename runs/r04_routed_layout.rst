r04: routed layout and ECO stage
================================

The flow was run from the placed database of the first full synthesis (106,354 cells after placement, taps
left out) through the clock trees, global route, detailed route and the new ECO stage, at 8 threads. Setup is
read at SS and hold at FF and SS with 5% OCV and the constraints' uncertainty. The routed database was then
measured by sign-off's ``slack`` and ``electrical`` checks, and its ``routing`` check was run on the same DEF.

Hold buffers on the shift paths
-------------------------------

In r03 the hold repair after the trees added 21,907 buffers, mostly on QN to SI links of the scan chains. We
read the hold paths of the tree without repair. Every gated group of registers has its own subtree below its
clock gate, and these subtrees part at the root buffer of the tree. A link between two registers of different
groups therefore sees about 200 ps of clock path on each side with no common part, so the 5% derates alone cost
about 20 ps, on top of 20 to 35 ps of real skew between the leaves at FF. The clock-to-QN time of the scan flop
is about 40 ps, and the stitching by location had placed only 7,128 of the 32,800 links within one leaf. The
repair margin of 10 ps made almost every other link fail.

The fix is in the clock tree stage. Once the tree stands, each chain is put in a new order in which
consecutive registers hang on the same leaf net wherever the chain allows, with the same registers, ports and
length. Links within a leaf rose from 7,128 to 30,575. The macros' clock pins are taken off the clock before
the tree is built and get small trees of their own after it, timed to reach the pins about 45 ps before the
registers, so the 50 ps of hold on the macros' inputs needs no buffers. The hold margin is now 4 ps, and the
repair may use the delay cells (``HB*xp67``), which are freed for the hold calls alone.

The hold repair after the trees then added 1,437 buffers instead of 21,907. Of those, 951 sit on the ``rx_``
inputs: their minimum input delay counts from the mean clock arrival, and the ``rx_port`` registers sit on
gated subtrees that come about 40 ps later at FF, derates included. One delay cell on each input net, ahead of
its two or three registers, would take about a third of these away. That was not tried.

Results
-------

========================= ============ ============ =========== ========== ============= ==========
Stage (run)               Cells        Setup gen /  Hold (ps)   Overflow   Router        Wall time,
                                       port (ps)                           markers       peak memory
========================= ============ ============ =========== ========== ============= ==========
r03, after the trees      about 120k   +28.7        +9.4        n/a        n/a           n/a
r04, placed               106,354      +45.9 /      n/a         n/a        n/a           n/a
                                       +130.4
r04, clock trees          109,813      +19.2 /      +4.27       n/a        n/a           30 s,
                                       +96.4                                             2.6 GB
r04, global route         109,523      +13.6 /      +4.26       0          n/a           14 s,
                                       +107.1                                            2.3 GB
r04, detailed route       109,523      +33.7 (SS)   -5.9 (FF),  n/a        1,253         2 min 21 s,
                                                    -49 shift                            4.0 GB
r04, ECO                  109,542      +18.4        +4.22       0          1,162         1 min 44 s,
                                                                                         4.0 GB
========================= ============ ============ =========== ========== ============= ==========

The figures of the trees, global route and ECO rows are the flow's own estimates. The detailed route row is
sign-off's (``slack`` and ``electrical`` on ``routed.def``). SLVT cells are 4.4% of the routed design and 4.6%
of the final one. The tree builder gave a skew of 23.3 ps on ``gen_clk`` and 16.5 ps on ``port_clk``.

Sign-off on the routed database::

    FAIL  slack        32 of 36 items passed, 896 s
            fail hold/func/FF: -0.005904 ns (at least 0), u_descriptor_fifo.g_entry[7].word[27]$_DFF_P_/QN to
                 u_descriptor_fifo.g_entry[14].word[45]$_DFF_P_/SI; 78 of 67051 endpoints miss, by 0.1246 ns in all
            fail hold/shift/SS: -0.049149 ns (at least 0), scan_in[7] to
                 u_descriptor_builder.u_delay_line.register[2].held[257]$_DFF_P_/SI; 12 of 65897 endpoints miss
    FAIL  electrical   10 of 13 items passed, 893 s
            fail slew/func/SS: 2 pins over; worst hold18860/Y 0.4173 ns (at most 0.32)
            fail port_buffers: 19 ports meet logic with no buffer or pad between: gen_rst_n, port_rst_n,
                 rx_ready, scan_in[0], scan_in[11] and 14 more

Detailed route
--------------

The router left 1,253 markers on the routed database. 1,162 of them lie between the 581 pins on the notch's
inner edge and the notch, which the router counts as an obstruction. Sign-off's ``routing`` check on the same
DEF does not count these. The other 91 (45 shorts on M6 and cut spacing on V4 to V6) sit over the first column
of the frame buffer's macros (x 179 to 187 um, y 7 to 60 um). Global route reported its tightest area there
(137% of what detailed routing can fill), since the write data for the other seven columns crosses that column
on M6. Sign-off's ``routing`` check failed on exactly these.

The ECO stage reads the routed database, takes sign-off's SPEF for each corner where ``ECO_SPEF_DIR`` names
its folder (otherwise it estimates from the routes), repairs slew, setup and hold, locks the cells that the
repair left alone around the detailed placement, takes up the wires of every net on a changed cell, and routes
again incrementally. Its first run, on estimated parasitics, changed 24 cells and ended with 207 markers off
the notch. Its second run, on the SPEF of the sign-off run above, changed 837 cells, rerouted 2,390 nets, and
ended with none but the 1,162 notch markers.

What failed or was not checked
------------------------------

- The final database (``final/fault_injector.def``) was not yet measured by sign-off when this record was
  written. Its hold at FF and in shift mode, its slew and its routing are therefore unconfirmed.
- Shift-mode hold from ``scan_in`` to the first register of each chain misses by up to 49 ps. The flow times
  only the functional constraints, where the scan inputs have no delay, so no repair sees these paths. A delay
  cell on each ``scan_in`` net, sized against the shift constraints, is the likely fix.
- ``port_buffers`` fails on 19 ports, including every ``scan_in``. Whether the scan reorder removed the buffers
  of the scan inputs, or they were missing from the placed database, was not checked.
- Skew was read from the tree builder only. Our own layout checks (reserved tracks, trunk layers, padding,
  skew at the registers) were not run on this database.
- The scan shift simulation was not run on the reordered chains. The new order is written to
  ``scan_chains_cts.txt`` in the format of ``scan_chains.txt``.
