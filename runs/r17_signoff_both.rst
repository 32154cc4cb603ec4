r17: make signoff on both levels from a clean checkout
======================================================

Run r17 is ``make signoff`` on a fresh clone of commit 9bd4909, with an empty build folder. It built release
1.0 from synthesis, its GDS and views, ran its own checks with their bad cases and its sign-off, then built the
functional ECO of release 1.1 on top of it (patched synthesis, cone, ECO stage, extraction and final timing,
GDS and views), ran the ECO's own checks with their bad cases and the ECO's sign-off, both with ``-j 4
--record``. It took 147 minutes. The final DEF of release 1.0 has the sha256 of r14 (5e5bd7ff...), and the
ECO's final DEF equals the working build's of r16 (41378b4a...). Commits after 9bd4909 change only the
windows script's report, documents and records.

Both levels passed::

    SIGNOFF PASS fault_injector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       10 of 10 items passed
            note: placement: frozen.except allows 8 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 146 of the die's 728 windows; --seed draws others
    PASS  goals        7 of 7 items passed
    figures: cells_added=23 cells_removed=8 cells_resized=0 cells_moved=0 nets_rerouted=89
    SIGNOFF PASS fault_injector_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's figures are those of r16 (setup +32.7 ps at SS, hold +4.8 ps at FF, worst slew 0.297 ns, IR drop
1.88% and 1.25%, 210.8 mW, 29 of 30 and 18 of 20 mutants, 99.55% of lines and 98.70% of branches), and its 17
main figures are now in ``runs/signoff.csv`` beside those of release 1.0, which the run wrote again unchanged.

Every own check of both levels passed, with its bad case. For the ECO: the rule report (reserved tracks,
clock layers, padding, SLVT 3.8%, utilization 51.9%), skew 45.9 ps and 56.0 ps, the scan shift through all 16
chains of the ECO netlist (chain 0 at 2,086), the reset run on the patched RTL, equivalence with the patched
RTL, the final timing stage (+24.67 ps setup, +11.77 ps hold on our extraction), our DRC of the 49 windows
that the ECO touches and its planted-wire bad case, and the 1.1 bench's config run refused on the 1.0 RTL.

DRC windows
-----------

The ECO touches 49 of the die's 728 windows (run r16). The ECO's sign-off run drew the same 146 windows as
release 1.0's, 11 of them among the 49. Further draws, each ``signoff run signoff/fault_injector_eco1.toml
--only drc --seed N -j 4 --out build/signoff/eco1_drc_sN`` on the same GDS, all passed, in about 20 minutes
each. After seeds 2 to 9, 39 of the 49 windows have been judged and 10 have not, as ``make eco1-windows``
lists them (window columns of 9.92 um and rows of 9.73 um from the die's origin; kinds of change: ECO cells,
rerouted nets, removed cells or nets):

::

    column  row      x      y  change                 judged by
         0    0    0.0    0.0  net                    not judged
         0    1    0.0    9.7  net                    not judged
         0    2    0.0   19.5  net                    not judged
         0    3    0.0   29.2  net                    not judged
         0    4    0.0   38.9  cell, net, removed     seed 4, seed 7, seed 8, seed 9
         0    5    0.0   48.7  net                    seed 2, seed 7
         0    6    0.0   58.4  net                    seed 4, seed 5
         0    7    0.0   68.1  cell, net, removed     seed 5, seed 8, r17
         0    8    0.0   77.8  cell, net              seed 4, seed 5, seed 6, seed 7, seed 8, seed 9
         0    9    0.0   87.6  cell, net, removed     seed 4, seed 7
         0   10    0.0   97.3  cell, net              seed 2, seed 5, seed 6, seed 8
         0   11    0.0  107.0  cell, net              seed 2, seed 6
         0   12    0.0  116.8  net, removed           seed 4, seed 5, seed 9
         0   13    0.0  126.5  cell, net, removed     not judged
         0   14    0.0  136.2  cell, net              seed 9
         0   15    0.0  146.0  cell, net              not judged
         0   16    0.0  155.7  net                    seed 5, seed 7, r17
         0   17    0.0  165.4  removed                not judged
         0   19    0.0  184.9  net, removed           seed 4, seed 5, seed 6
         0   20    0.0  194.6  net                    seed 2, seed 3, r17
         0   22    0.0  214.1  net                    seed 8, r17
         1    4    9.9   38.9  net, removed           not judged
         1    5    9.9   48.7  cell, net, removed     seed 5, seed 6, seed 8, seed 9
         1    8    9.9   77.8  net                    seed 3, seed 6, seed 8
         1   10    9.9   97.3  net                    seed 9
         1   11    9.9  107.0  net                    seed 3, seed 7, seed 8
         1   12    9.9  116.8  net                    seed 6, seed 9
         1   13    9.9  126.5  cell, net              seed 2, r17
         1   14    9.9  136.2  cell, net              seed 5
         1   15    9.9  146.0  cell, net              seed 2, seed 8, r17
         1   16    9.9  155.7  net                    seed 5, seed 8
         1   17    9.9  165.4  net                    seed 6
         1   19    9.9  184.9  net                    seed 7
         1   20    9.9  194.6  net                    not judged
         1   21    9.9  204.3  net                    r17
         1   22    9.9  214.1  net                    seed 7
         2    5   19.8   48.7  cell, net, removed     seed 4, seed 8, r17
         2    6   19.8   58.4  net                    seed 2, seed 3, seed 6
         2   19   19.8  184.9  net                    seed 6
         3    4   29.8   38.9  net                    seed 8, r17
         3    5   29.8   48.7  net                    seed 4, seed 8
         3    6   29.8   58.4  net                    seed 3, seed 7, seed 9
         4    5   39.7   48.7  net                    seed 3, seed 4, seed 6, seed 7, seed 8
         4   19   39.7  184.9  net                    seed 5, seed 6, seed 9
         5   19   49.6  184.9  net                    not judged
         6   19   59.5  184.9  net                    seed 5, r17
         6   20   59.5  194.6  net                    seed 8
         6   21   59.5  204.3  net                    seed 4, r17
         6   22   59.5  214.1  net                    seed 4, seed 9

The 10 windows left hold rerouted nets along the west edge (column 0, rows 0 to 3), cone cells (column 0, rows
13 and 15), removed nets (column 0 row 17, column 1 row 4) and single nets elsewhere. Seeds 8 and 9 ran beside
the release run r18. Each has about a four-in-five chance of
being missed by a draw, so covering all of them would take some twelve more draws, which did not fit this session
beside the clean and the release runs. Our own DRC judged all 49 by the difference the ECO makes (r16), and
found no rule that the released layout keeps broken. Covering the rest with sign-off's draws stays open.
