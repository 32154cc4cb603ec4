r26: release 2.1, bench and ECO on release 2.0's routed database
================================================================

Run r26 is release 2.1 built in the working folder from commits 3b834be to 66d9922: the patched bench in both
simulators, its bad cases and the errata run, the ECO on release 2.0's final database (whose DEF keeps r23's
sha256, 0f79666d...), our own checks on it and sign-off's checks other than the long ones (power, IR, DRC, LVS,
corners, gate simulation and the proof), which the clean-checkout run judges.

Review of the fix
-----------------

The fix as first chosen (commit bdd8b9e) was read before placement by a reviewer with no part in it (review
table, R21-1 to R21-5). One finding needed an RTL change: a generator reset of about 2 ns during a port reset's
flush withdraws the request, the port side still answers it, and the generator side's own request is then never
answered, so ``rx_ready`` stays low until the next reset. The reviewer's scratch sweep found it in 12 of 4,800
idle offsets at 2.0 ns and at 2.05 ns, and on release 2.0's RTL too. ``flush_control`` now answers only a request
that it has seen low since its last reset indication (commit db9dd2f). On the reviewer's sweep bench, kept outside
the repository, the fixed RTL then gave no stuck case in 40 directed runs of 200 offsets (20 phases, 2.0 and
2.05 ns) and in 40 random runs of 300 events, with the worst reopening 21 port cycles.

Bench
-----

Release 2.1's bench keeps release 2.0's 12 runs, with every overlap case of run r25 and R21-1's cases folded into
``gen_reset`` and ``port_reset`` (80 and 56 overlaps, and 145 idle cases for R21-1). Its runs pass in both
simulators on the patched RTL, and ``rx_ready`` returns 17 to 21 port cycles after the later release. The
generator reset's bounds are now reached::

    INFO generator reset bounds: most frames kept by one reset 12 (limit 12), fewest in the paused case 6 (least count 6)

.. list-table::
   :header-rows: 1

   * - Bench, RTL
     - Result
   * - 2.1 bench, 2.1 RTL, both simulators
     - 12 of 12 pass; coverage 99.86% of lines, 99.17% of branches; 96.7% of mutants and 90% of control mutants
       caught (sign-off's bench, mutant and coverage checks)
   * - 2.1 bench, 2.0 RTL (``make deep-eco1-sim-bad``)
     - refused: RS-1 reopens after 529 cycles in ``gen_reset``, stale frames in ``port_reset``, R21-1 stuck cases
       in ``port_reset``
   * - R21-1 cases, the fix without ``request_armed``
     - 20 stuck cases
   * - ``erratum`` run, 2.0 RTL (``make deep-eco1-sim-erratum``)
     - passes in both simulators: resets 1.0 ns apart in each order, 8 ns together, and R21-1's cases with 8 ns
       resets; passes on 1.0's RTL as well (Verilator)
   * - released benches after their bookkeeping fix
     - 12 of 12 for releases 1.0 and 2.0 in both simulators and 1.1 in Verilator; sign-off's bench, mutant and
       coverage checks of all three pass in CI

A scratch sweep bench, kept outside the repository, found R21-1's stuck cases on release 2.0's RTL: of 20
phases x 241 offsets after a 2.5 ns port reset, 15 stuck with a second reset of 2.0 ns, 9 at 2.05 ns, 3 at
2.1 ns and none at 2.15, 2.2, 2.3 or 2.5 ns, and none of 14,460 cases with 8 ns resets; the fixed RTL had none of
19,280. The stuck phases and offsets are the committed cases. The simulators model no metastability, so this
bounds E-2's rule by example only.

Each check that the bench adds was seen to fail on a bad input in scratch copies: a ``flush_control`` that stays
in RUN on a port reset fails the reworked ``rx_ready`` check and the overlap's own check, release 2.0's RTL fails
the reopening bound, an ungated ``rx_ready`` or ``tx_valid`` fails the checks that each falls at once, and the old
folded vectors (at most 11 kept, 10 in the paused case) fail the bounds check. The check that ``rx_ready`` does
not rise between samples while ``gen_rst_n`` is low did not fire on its mutant, and the check for an anchor phase
that no ``gen_clk`` edge gives cannot fire with the bench's clocks.

ECO
---

Synthesis of the patched RTL gives one new register (``u_flush_control.request_armed``) and changes 93 others.
The first layouts showed three faults of our own scripts, each fixed before this run:

- The new register reaches seven clock gate enables of the egress reader's queues, which the patch script
  refused. It now copies their cones as it does a register's.
- A full adder of the cone has two outputs, and the script copied it twice, so two nets had one name. It now
  copies such a cell once, and when its other output equals a net of the layout, the copy's output gets a net of
  its own; the equivalence proof had refused the first version with two drivers on one net.
- The cone reads 36 nets of the layout, whose drivers the repair holds. One inverter drove 35 new loads at
  474 ps of slew against 320. Those loads now get a buffer of their own before the repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Goal or limit
   * - cells added, removed, moved (sign-off's frozen check)
     - 495, 245, 0
     - at most 495, 245, 0
   * - nets rerouted
     - 1,122
     - at most 2,218
   * - setup, hold (our extraction)
     - +26.3 ps, +10.0 ps
     - 0
   * - setup, hold (sign-off, slack and electrical only)
     - see below
     - 0
   * - skew with macro pins
     - 58.4 ps ``gen_clk``, 53.0 ps ``port_clk``
     - 80 ps
   * - equivalence of the final netlist to the patched RTL
     - EQUIVALENT
     -
   * - scan shift through the 16 chains of the final netlist
     - pass; ``port_clk`` chain 11 holds 1,827 registers with the new one
     -
   * - rule report
     - reserved tracks clear, 465 clock nets on M6 and M7, 15,574 cells padded, 4.8% SLVT
     -
   * - DRC of the 74 windows that the ECO touches (``make deep-eco1-drc``)
     - no rule broken that the released layout keeps; the planted wire refused
     -

Sign-off's structure, placement, frozen, crossings, constrained, SDC, exceptions, slack and electrical checks
passed on the ECO. The lock, design, bench, coverage and mutant checks and the early sign-off on the synthesized
netlist passed too (CI steps ``deep-eco1-bench`` and ``deep-eco1-early``).

CI on a clean clone of 4fe2111 with an empty HOME passed 29 steps of 29 in 22 minutes 16 seconds, beside a
sign-off run and the DRC of the windows.

Not run here: sign-off's power, IR, DRC, LVS, corner, gate simulation and proof checks, which the clean-checkout
run judges (run r27).
