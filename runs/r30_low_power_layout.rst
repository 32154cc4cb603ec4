r30: release 2.2, macro clock gating laid out
=============================================

Run r30 is release 2.2 (``fault_injector_low_power``) built in the working folder from its RTL (commit 1c55558)
through four routed layouts, commits cade10e to e7e7924. Each layout changed the clock tree, slew or pins stage
for a cause read from the one before; the floorplan, macro placement, grid and placement are release 2.0's
scripts throughout.

Bench and power before placement
--------------------------------

The locked release 2.1 bench passes on the gated RTL with its 12 runs, goals, mutants and coverage (commit
1c55558). The workload's rising edges at each macro clock pin, counted by a probe bound into the macro wrappers
(``make LEVEL=fault_injector_low_power lp-macro-activity``), give the macro clock power at 1.345 pJ an edge::

    group          pins |   2.1 edges/pin   open      mW |   2.2 edges/pin   open      mW | change mW
    buffer writes    16 |           20469 100.0%   43.04 |            9970  48.7%   20.96 |    -22.08
    buffer reads     16 |           21753 100.0%   45.74 |           10862  49.9%   22.84 |    -22.90
    entry writes      8 |           20469 100.0%   21.52 |             257   1.3%    0.27 |    -21.25
    entry reads       8 |           21753 100.0%   22.87 |            9672  44.5%   10.17 |    -12.70
    rule macros       3 |           20469 100.0%    8.07 |             570   2.8%    0.22 |     -7.85
    all pins         51 |                         141.24 |                          54.47 |    -86.77

That is 86.8 mW less than release 2.1's 280.9 mW, or about 194 mW, against the plan's estimate of about 196 mW and
the goal of 215 mW. The flow's own report at the typical corner (``lp-power-report``) on the global route read
220.3 mW, of which 58.5 mW in the macros; its logic activity is a default set on the inputs, not the workload's,
so only its macro figure compares with sign-off's.

Clock tree
----------

- The first tree stage stopped at the placement check: in the short-span rounds three buffers landed on cells
  that an earlier move of the same round had fixed. Kept cells that overlap are now freed for legalisation once
  more (commit cade10e).
- Hung on the nearest branch, as release 2.0's groups are, the gated groups put the wire to their stack on that
  branch, and the registers on it came up to 35 ps later (``port_clk`` registers 319.8 to 332.2 ps after the
  tree, 298.9 to 367.1 ps once the macro groups stood). The gated chains now start at the root buffer's output
  with their first buffer beside it. The gate, sized up to ``ICGx5``, drives its leaves itself, with a buffer
  beside it (commit cade10e).
- First routed layout: setup +45.2 ps, hold +12.0 ps, but ``port_clk`` skew 83.6 ps with macro pins (earliest
  300.1 ps behind the egress reader's entry gates, latest 383.6 ps in the realigner). The buffer that the stage
  puts beside every clock gate takes its driver's level but not its delay, so gates that the tree had hung below
  the root came 20 ps early. With a tolerance of 20 ps the registers behind each register clock gate are brought
  back within it of their domain's mean (commit 5bfe704).
- Second routed layout: ``port_clk`` 74.2 ps, but ``gen_clk`` 85.9 ps between the frame buffer's write macros
  (419.4 ps) and the entry store's (333.6 ps), each group having taken the chain nearest its target. The gated
  chains are now chosen by the clock's skew with the macro pins, all groups once more when all stand, and the
  first chain buffer is of the group driver's size (commit 036dfa3).
- Third routed layout: the slew round found a NOR2x1 over the limit into an entry macro's write data, and the
  NOR2x2 that cleared it left 5.7 ps of hold against the 12 ps margin. Such a driver now keeps its cell and gets a
  buffer (0.29 of the limit, hold +26.3 ps; commit fee3f3d).

Result
------

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup / hold (ps, own extraction)
     - Skew ``gen_clk`` / ``port_clk`` (ps)
     - Outcome
   * - first (cade10e)
     - +45.2 / +12.0
     - 73.8 / 83.6
     - ``port_clk`` over 80 ps
   * - second (5bfe704)
     - +55.4 / +9.1
     - 85.9 / 74.2
     - ``gen_clk`` over 80 ps
   * - third (036dfa3, fee3f3d)
     - +69.9 / +12.0
     - 45.2 / 72.5
     - closed, but its pins are its own (run r31's frozen check)
   * - fourth (e7e7924)
     - +52.0 / +12.0
     - 54.2 / 50.1
     - closed, on release 2.1's pins

The third layout went to sign-off (run r31), whose frozen check refused its pins: the pin placer follows the
netlist, and on release 2.2's netlist it moved 606 of release 2.1's 1,204 pins and changed the order of 601. The
pins stage now places release 2.1's pins from a list that ``scripts/pin_list.py`` writes from 2.1's final DEF
(commit e7e7924), and the fourth layout was built from there on. On it every rule check passes (reserved tracks
clear, 498 clock nets above the leaves on M6 and M7, 15,415 padded cells, SLVT 5.5%, 109,387 cells), its pins equal
the list, ``lp-gate-check`` traces all 51 macro clock pins through their gates, and the gates' enable checks had 123 ps or more of setup at the second layout's global route (the last
layout's are in sign-off's slack check, run r31). Releases 1.0 and 2.0 give the
same clock tree and pins DEFs with every changed script (ded04b23, fac620a0; 515006f5, b403893c), and release
2.0's final DEF and release 2.1's keep their hashes with them (0f79666d, 38b4e0d0). The fourth layout's final DEF
has sha256 08ef13d6...; its frozen, slack and electrical checks are in run r31.
