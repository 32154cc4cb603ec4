r44: every release laid out on the mended RTL
=============================================

Run r44 lays out the five levels with ``make LEVEL=<level> THREADS=3 final`` on the RTL of run r42 and the flow of
run r43, three to five levels side by side, and judges each with ``make LEVEL=<level> skew``, ``layout-checks``
and ``check-floorplan``. It took four passes between commits 5118db6 and 0b8c27d:

- At 5118db6 with the flow of run r37, release 2.0.1 closed (+20.8 / +12.1 ps) but its ``gen_clk`` skew came to
  100.6 ps, release 2.2.1 to 110.6 and 101.8 ps, and release 1.0.1 had 15 clock trunk nets below M6.
- With run r43's flow (b696a89), release 1.1.1's first ECO round kept 124 route violations over the frame
  buffer's pin edge after two rounds of taking up their nets, and the extraction refused 62 shorts; release 2.2.1
  missed setup by 1.59 ps, then by 2.42 ps with a setup repair that may spend more area (a hook that was later
  taken out again, since it did not close the miss), on the egress reader's beat tree. Up to four rounds of taking up wires closed release 1.1.1 (0 violations after the fourth), and the
  beat tree of releases 2.1.1 and 2.2.1 now stops at four carry-save words (run r42), which closed release 2.2.1.
- Release 1.0.1's ECO rounds ran again after the change of ``flow/eco.tcl`` and wrote the same final DEF.

The shared disk filled once during this run (scratch layouts of run r43 beside it) and every command stopped until
space was freed; no layout of this run was lost.

Results
-------

Own final timing (``flow/timing_report.tcl``, SS setup, FF hold), skew at SS with the macro pins, and the layout
checks. Every level passes the reserved track, padding and SLVT checks.

.. list-table::
   :header-rows: 1

   * - Release
     - Cells, synthesis
     - Setup / hold (ps)
     - Skew gen / port (ps)
     - Clock trunks on M6/M7
     - Start utilization
     - Final DEF (sha256)
   * - 1.0.1
     - 105,644
     - +23.45 / +10.42
     - 55.5 / 42.4
     - 759 nets, pass
     - 51.7% (FAIL)
     - 1d0e9c93c66e7e83...
   * - 1.1.1
     - 105,740
     - +25.07 / +6.74
     - 64.9 / 48.9
     - 773 nets, pass
     - 51.7% (FAIL)
     - 5c2eb1c1c8d2b094...
   * - 2.0.1
     - 99,559
     - +14.25 / +12.10
     - 93.5 (FAIL) / 53.0
     - 602 nets, pass
     - 50.3% (FAIL)
     - 9ce2219260b41c55...
   * - 2.1.1
     - 100,228
     - +19.48 / +12.10
     - 77.8 / 39.8
     - 713 nets, pass
     - 50.5% (FAIL)
     - f25a71ff06f3da83...
   * - 2.2.1
     - 99,826
     - +17.88 / +12.08
     - 98.9 (FAIL) / 100.3 (FAIL)
     - 748 nets, pass
     - 50.5% (FAIL)
     - 252b7b1de3ed0774...

The clock trunks of releases 1.0.1 and 1.1.1 now stay on M6 and M7 (run r43's per-net layers with the ECO rounds
keeping the wires of cells that change only threshold voltage), and release 2.1.1's skew is within 80 ps.

Skew of releases 2.0.1 and 2.2.1
--------------------------------

Arrivals at every sink of the final layouts (SS, extracted), registers apart from macro pins:

.. list-table::
   :header-rows: 1

   * - Release, clock
     - Registers (ps)
     - Macro clock pins (ps)
   * - 2.0.1 ``gen_clk``
     - 261 to 339
     - 246 to 282
   * - 2.1.1 ``gen_clk`` (first layout of this run)
     - 258 to 343
     - 181 to 303
   * - 2.2.1 ``gen_clk``
     - 240 to 310
     - 249 to 350
   * - 2.2.1 ``port_clk``
     - 239 to 283
     - 315 to 341

On the mended netlists the ``gen_clk`` registers alone spread 70 to 85 ps: the gated register groups of the
descriptor builder and the checksum unit's delay line come 50 to 70 ps before the header parser's stages. In
release 2.2.1 the gated macro chains, of one buffer at least, bring the macro pins 40 to 50 ps after the latest
registers, in both domains; in release 2.0.1 the frame buffer's write pins come before the earliest registers.
Run r43's chain choice by measured skew and the clock gate tolerance of 20 ps, which closed release 2.1.1, did
not close these two. Releases 2.0 and 2.2 met the 80 ps on the unmended netlists.

Starting utilization
--------------------

The mends of run r42 add about 5,000 cells to every level, so every level now starts above the 49% of the
specification, at the outline of the release that it replaces. Run r43's levers apply unchanged: a smaller core
margin moves the frozen outline and the M8 and M9 straps, synthesis for least area saves about 10 um2, and
synthesis without the kept registers breaks the RTL check and the equivalence pairing.

After the setup repair hook was taken out of the ECO rounds, ``make LEVEL=<level> final`` ran the three rounds
again on every level at commit f67d12b and wrote the same five final DEFs (``sha256sum -c
signoff/released_defs.sha256``).
