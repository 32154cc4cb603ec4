r31: release 2.2's first sign-off, and the checks of its layout on release 2.1's pins
=====================================================================================

Run r31 is ``make signoff SIGNOFF_LEVELS="fault_injector_low_power"`` on a fresh clone of commit 5523724 in a
folder beside the locked limits. Releases 2.0 and 2.1 and release 2.2's layout were built there first, each by its
own make in the same clone, and the run then built 2.2's GDS and
views, ran every own check with its bad cases and the sign-off command. Releases 2.0's and 2.1's final DEFs kept
their released hashes (``0f79666d...``, ``38b4e0d0...``, checked by the run), and release 2.2's final DEF equalled
the working folder's (``12a7351c...``, the third layout of run r30).

A first start on a clone of fee3f3d was stopped: ``lp/lp.mk`` exported the clock gate tolerance to the whole make,
and when the run built release 2.1 first, release 2.0's tree stage saw it and its stamp changed. The tolerance now
reaches release 2.2's tree stage alone (commit 5523724), and the clone was made again.

Result
------

Every own check passed with its bad cases (rule checks, skew 45.2 and 72.5 ps, scan shift through all 16 chains on
the final netlist, four-state reset run, equivalence of the placed and final netlists, LP-1's bad case, the macro
gate check and its bad layouts). The sign-off command failed one check, the frozen table against release 2.1::

    FAIL  frozen       5 of 7 items passed, 725 s
        fail pins: 606 changes: gen_rst_n (was M4 0.0 153.168 0.5 153.192, is M4 0.0 152.688 0.5 152.712), ...
        fail pin_order: 601 changes: gen_clk (was left edge after rx_valid, is left edge after rx_keep[52]), ...

The pin placer follows the netlist, and release 2.2's netlist moved 606 of release 2.1's pins. Ports, outline and
the M8, V8 and M9 straps passed. The pins stage now places release 2.1's pins from a list written from its final
DEF (commit e7e7924), and the fourth layout of run r30 was built on them.

Every other check passed, and make exited 2 on the frozen check::

    SIGNOFF FAIL fault_injector_low_power (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record
    Elapsed (wall clock) time (h:mm:ss or m:ss): 1:35:12
    Maximum resident set size (kbytes): 20459692

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 2.1 (run r27)
     - Release 2.2, third layout (this run)
   * - ``power_mw`` (goal at most 215)
     - 280.9
     - 194.5
   * - ``macro_power_mw``
     - 223.2
     - 136.5
   * - ``clock_power_mw``
     - 10.9
     - 10.8
   * - IR drop VDD / VSS
     - 2.10% worst rail
     - 1.27% / 1.54%

The power figures are those of the ``--only power`` run on the same layout in the working folder (commit fee3f3d),
which gave ``power_mw=194.49``; the IR figures are this run's own.

Fourth layout, on release 2.1's pins
------------------------------------

Sign-off's frozen, slack and electrical checks on the fourth layout (``--only frozen,slack,electrical`` in the
working folder, commit 3983f1e) passed, and so did its power and IR checks (``--only power,ir``)::

    PASS  frozen       7 of 7 items passed, 238 s
    PASS  electrical   13 of 13 items passed, 1493 s
    PASS  slack        36 of 36 items passed, 1498 s
    figures: period_ns=1 setup_slack_ns=0.060382 hold_slack_ns=0.006938
    PASS  power        4 of 4 items passed, 844 s
    PASS  ir           2 of 2 items passed, 1309 s
    figures: power_mw=193.25

Its power is 193.3 mW, 136.5 mW of it in the macros, and its IR drop 1.27% on VDD and 1.42% on VSS.

That is +60.4 ps of setup at SS and +6.9 ps of hold at FF. The whole sign-off of the fourth layout from a fresh
clone, and release 2.2's release run, have not been run.
