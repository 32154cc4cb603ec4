r33: release 2.2 laid out again with its mends
==============================================

Run r33 is ``make LEVEL=fault_injector_low_power final`` in the working folder at commit 3520e5f (the
span length and link gate patches on top of the clock gating), followed by sign-off's frozen, crossings, slack
and electrical checks and the skew run (commit 371b779) and the layout checks (commit 3c2cfc4). No build input
changed between those commits. The mends change the header parser's stage 7, the
descriptor builder's stage 1 and the flush control, so the layout is built anew from synthesis with the flow,
floorplan, pins and settings of the fourth layout of run r30; no flow script changed and no ECO was needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth layout (r30, r31)
     - Mended layout (r33)
   * - Setup / hold, own extraction
     - +52.0 / +12.05 ps
     - +32.4 / +11.9 ps
   * - Sign-off slack, setup SS / hold FF
     - +60.4 / +6.9 ps
     - +48.4 / +6.1 ps
   * - Skew with macro pins, ``gen_clk`` / ``port_clk``
     - 54.2 / 50.1 ps
     - 49.0 / 55.7 ps
   * - Cells, SLVT share
     - 109,387, 5.5%
     - 109,281, 5.2%
   * - Frozen table against release 2.1
     - 7 of 7
     - 7 of 7
   * - Final DEF
     - 08ef13d6...
     - 77a78456...

Sign-off's partial run::

    PASS  frozen       7 of 7 items passed, 225 s
    PASS  crossings    8 of 8 items passed, 386 s
            note: listed with a reason, and not verified: other/gen_rst_n
    PASS  slack        36 of 36 items passed, 1301 s
    figures: period_ns=1 setup_slack_ns=0.048417 hold_slack_ns=0.00613

The crossing check takes no single-stage scheme, so the two sample flops of the link gates stand under scheme
``other`` with their reason, and the check does not verify them. The layout checks pass: reserved tracks clear,
513 clock nets above the leaves on M6 and M7, 15,515 cells padded, SLVT 5.2%, utilization 51.0%, and the macro
gate check traces 51 of 51 pins. The worst setup path at SS (+48.4 ps) runs inside the checksum unit
(``tree_index`` to ``stage_words``), and the next ones from the descriptor builder's stage 4 to its edit outputs;
none starts or ends in a stage that the mends change.
