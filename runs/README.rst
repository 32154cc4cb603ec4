Runs
====

Each row is one run of the flow or the bench that decided something. Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with 5% OCV and the specification's uncertainty. Figures from synthesis and placement use ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS gen / port (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells / area (um2)
   * - `r01 <r01_synthesis.rst>`_
     - 4416d6e
     - synthesis, ``HEADER_BYTES`` 64, 96, 128
     - estimate only
     - n/a
     - n/a
     - n/a
     - n/a
     - 93,988 / 96,343 / 96,416 cells
   * - `r02 <r02_first_bench.rst>`_
     - 4416d6e, 63a7fcc
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5 of 11 runs, then 11 of 11
   * - `r03 <r03_first_layout.rst>`_
     - d7790be
     - global route
     - +28.7 (both clocks, after the trees)
     - 0
     - +9.4
     - 0
     - not routed
     - 21,907 hold buffers added
   * - `r04 <r04_routed_layout.rst>`_
     - 6279c54
     - detailed route, ECO
     - +33.7 (routed, sign-off)
     - 0
     - -5.9 (FF), -49 (shift)
     - 0
     - 1,162 notch markers
     - 109,542 cells
   * - `r05 <r05_eco_closure.rst>`_
     - e9d3e73, 251d95c
     - whole sign-off (stopped), ECO on extracted parasitics
     - +37.4 (before the last ECO)
     - 0
     - -8.9 (FF)
     - 0
     - 1,162 notch markers
     - 111,403 cells
   * - `r06 <r06_whole_signoff.rst>`_
     - 251d95c
     - whole sign-off, both modes, every corner
     - +37.4
     - 0
     - -2.6 (FF, 7 ends)
     - 0
     - routing and DRC pass
     - 96,324 cells after synthesis
   * - `r07 <r07_grid_and_eco.rst>`_
     - 7792909
     - whole sign-off, both modes, every corner
     - +42.0
     - 0
     - -0.6 (FF, 1 end)
     - 0
     - routing and DRC pass
     - 96,324 cells after synthesis
   * - `r08 <r07_grid_and_eco.rst>`_
     - 20b9265
     - slack and electrical
     - +42.0
     - 0
     - -0.67 (FF, 2 ends)
     - 0
     - not run
     - n/a
   * - `r09 <r09_frame_selection.rst>`_
     - 8060104, 8a521cb
     - RTL change, bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 97,301 cells after synthesis
   * - `r10 <r10_trunks_grid.rst>`_
     - d9ec2ed
     - whole sign-off (DRC and LVS on a stale GDS)
     - +44.2
     - 0
     - -0.16 (FF, 1 end)
     - 0
     - router 0 markers; sign-off DRC not judged
     - 97,282 cells after synthesis
   * - `r11 <r11_closure.rst>`_
     - 9f0ea76
     - whole sign-off (DRC and LVS on a stale GDS), own checks on a clean checkout
     - +31.1
     - 0
     - +6.1 (FF)
     - 0
     - router 0 markers; sign-off routing passes
     - 114,074 cells placed
   * - `r11b <r11_closure.rst>`_
     - 9f0ea76
     - DRC and LVS on the layout's own GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - LVS passes; DRC 3,234 V6 spacing markers in the grid
     - n/a
   * - `r12 <r12_via_spacing.rst>`_
     - d7c7033
     - DRC, LVS, routing, IR, slack, electrical and clocks
     - +32.7
     - 0
     - +4.8 (FF)
     - 0
     - DRC and LVS pass; slew 1 pin over
     - 114,016 cells placed
   * - `r13 <r13_slew_round.rst>`_
     - f51e5a6
     - slew round; slack and electrical
     - +32.7
     - 0
     - +4.8 (FF)
     - 0
     - router 0 markers; slew passes (0.297 ns)
     - n/a
   * - `r14 <r14_signoff.rst>`_
     - 126111a
     - whole sign-off from a clean checkout, recorded
     - +32.7
     - 0
     - +4.8 (FF)
     - 0
     - SIGNOFF PASS; DRC, LVS and routing pass
     - 114,016 cells placed
   * - `r15 <r15_release.rst>`_
     - 74be927
     - release run (``--release``)
     - +32.7
     - 0
     - +4.8 (FF)
     - 0
     - SIGNOFF PASS; record equal to r14's
     - 114,016 cells placed
   * - `r16 <r16_eco1.rst>`_
     - e188047
     - functional ECO 1 on the 1.0 database; whole sign-off in the working build (DRC and LVS on a stale GDS)
     - +32.7
     - 0
     - +4.8 (FF)
     - 0
     - router 0 markers; frozen and goals pass (23 added, 8 removed, 0 moved, 89 nets)
     - 114,031 cells placed
   * - `r17 <r17_signoff_both.rst>`_
     - 9bd4909
     - ``make signoff`` on both levels from a clean checkout, recorded; DRC draws of the ECO's windows
     - +32.7
     - 0
     - +4.8 (FF)
     - 0
     - SIGNOFF PASS on 1.0 and on the ECO; 39 of the ECO's 49 windows judged by its draw and seeds 2 to 9
     - 114,016 and 114,031 cells placed
   * - `r18 <r18_release_1_1.rst>`_
     - da464a0
     - release run of the ECO (``--release``)
     - +32.7
     - 0
     - +4.8 (FF)
     - 0
     - SIGNOFF PASS, 30 checks; record equal to r17's
     - 114,031 cells placed
   * - `r19 <r19_deep_first_pass.rst>`_
     - b93ea95 (RTL), f76a0be
     - the derivative's first full pass: synthesis, outline, three entry placements at global route, route, whole sign-off
     - +61.5 (sign-off, SS)
     - 0
     - +2.3 (FF)
     - 0
     - SIGNOFF PASS, 28 checks; first route 2,518 and second 9 router violations, third 0; own clock-layer and skew checks fail
     - 92,018 cells synthesized, 109,504 placed
   * - `r20 <r20_eco1_drc_windows.rst>`_
     - 9bd4909 (GDS)
     - further DRC draws of the ECO (seeds 10 to 33)
     - n/a
     - n/a
     - n/a
     - n/a
     - 45 of the ECO's 49 windows judged, all passing; 4 never drawn
     - n/a
   * - `r21 <r21_deep_closure.rst>`_
     - a2b6efc, 92f1cc2, 472a932
     - the derivative's clock and hold closure: four ECO variants from one routed layout, own checks, sign-off slack and electrical; releases 1.0 and 1.1 rebuilt
     - +43.4 (own), +51.9 (sign-off)
     - 0
     - +8.4 (sign-off FF)
     - 0
     - 0 router violations; clock layers and skew pass; 1.0 and ECO DEF hashes of r17
     - 110,228 cells without fill
   * - `r22 <r22_signoff_released.rst>`_
     - b2d3012
     - ``make signoff`` of releases 1.0 and 1.1 on a clean checkout
     - +32.7
     - 0
     - +4.8 (FF)
     - 0
     - SIGNOFF PASS on both levels, every own check passing; record unchanged
     - 114,016 and 114,031 cells placed
   * - `r23 <r23_signoff_deep.rst>`_
     - 59519dd (build), e2140fd (scan testbench)
     - ``make signoff`` of release 2.0 on a clean checkout; own checks again after the scan testbench fix
     - +51.9
     - 0
     - +8.4 (FF)
     - 0
     - SIGNOFF PASS, 28 checks; every own check passing after the fix
     - 110,228 cells without fill
   * - `r24 <r24_release_2_0.rst>`_
     - 4d0f7b0
     - release run of release 2.0 (``--release``)
     - +51.9
     - 0
     - +8.4 (FF)
     - 0
     - SIGNOFF PASS, 29 checks; record equal to r23's
     - 110,228 cells without fill
   * - `r25 <r25_reset_overlap_trace.rst>`_
     - 4eb8b67
     - RTL bench: overlapping resets on releases 2.0, 1.1 and 1.0, before the fix
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2.0 fails 19 and 20 of 83 cases, 1.1 and 1.0 12 and 13; causes traced
   * - `r26 <r26_eco_deep.rst>`_
     - 3b834be to 66d9922
     - release 2.1: bench, ECO on release 2.0's final database, own checks, sign-off's short checks
     - +26.3 (own extraction)
     - 0
     - +10.0 (own extraction)
     - 0
     - ECO windows clean
     - 495 cells added, 245 removed, none moved
   * - `r27 <r27_signoff_2_1.rst>`_
     - ca211fd
     - ``make signoff`` of releases 2.0 and 2.1 on one checkout
     - +38.4 (2.1), +51.9 (2.0)
     - 0
     - +8.3 (FF)
     - 0
     - SIGNOFF PASS on both levels, make exit 0
     - 495 cells added, 245 removed, none moved
   * - `r28 <r28_signoff_1_0_1_1.rst>`_
     - 06677f4
     - ``make signoff`` of releases 1.0 and 1.1 on a fresh clone
     - +32.7 (sign-off)
     - 0
     - +4.8
     - 0
     - SIGNOFF PASS on both levels, make exit 0
     - 23 cells added, 8 removed, none moved (1.1)
   * - `r29 <r29_bench_checks_2_1.rst>`_
     - d38343e
     - release 2.1 bench, two checks on bad inputs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - both checks fail on their bad inputs
   * - `r30 <r30_low_power_layout.rst>`_
     - cade10e to e7e7924
     - release 2.2, four routed layouts
     - +52.0 (own extraction, fourth layout)
     - 0
     - +12.0
     - 0
     - skew 54.2 / 50.1 ps
     - 109,387 cells
   * - `r31 <r31_signoff_2_2.rst>`_
     - 5523724, 3983f1e
     - ``make signoff`` of release 2.2 (third layout); frozen, slack, electrical on the fourth
     - +60.4 (fourth)
     - 0
     - +6.9 (FF, fourth)
     - 0
     - third: SIGNOFF FAIL on frozen pins only, 194.5 mW; fourth: frozen passes
     - 113,258 / 109,387 cells
   * - `r32 <r32_mends_2_2.rst>`_
     - 8a4dcc7 to bdc04a4
     - release 2.2's mends on the RTL; own tests before and after; reset faults of releases 1.0 to 2.1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench, coverage, mutants pass on 2.2; pad wrap run fails (open)
   * - `r33 <r33_layout_2_2_mended.rst>`_
     - 3520e5f, 371b779, 3c2cfc4
     - release 2.2 laid out again with its mends; frozen, crossings, slack, electrical
     - +48.4 (sign-off, SS)
     - 0
     - +6.1 (FF)
     - 0
     - frozen 7 of 7, layout checks pass
     - 109,281 cells
   * - `r34 <r34_signoff_2_2_mended.rst>`_
     - bdc04a4
     - ``make signoff`` of release 2.2 with its mends, fresh clone
     - +48.4 (SS)
     - 0
     - +6.1 (FF)
     - 0
     - SIGNOFF PASS, 29 checks; 193.7 mW; one own check fails (pad wrap, listed)
     - 109,281 cells
   * - `r35 <r35_release_2_2.rst>`_
     - 6dbad57
     - release run of release 2.2 (``--release``)
     - +48.4 (SS)
     - 0
     - +6.1 (FF)
     - 0
     - SIGNOFF PASS, 30 checks, record equal to r34's
     - 109,281 cells
   * - `r36 <r36_mends_all_releases.rst>`_
     - 5fbc1ae to c709c46
     - the mends in releases 1.0.1 to 2.2.1; own tests before and after; sign-off's bench on each level
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench, coverage, mutants pass on every level; 100,843 cells synthesized (1.0.1)
   * - `r37 <r37_layouts_all_releases.rst>`_
     - 1c40016 to 0fbdfff
     - final, five levels from synthesis; three flow faults mended
     - +12.4 (1.0.1) to +49.7 (2.2.1), own
     - 0
     - +6.1 (2.2.1), own
     - 0
     - 0 after the ECO rounds' reroute (1.0.1)
     - 109,300 (2.1.1, second layout) to 119,968 (1.0.1) cells
   * - `r38 <r38_signoff_2_2_1_killed.rst>`_
     - 5bb2a27
     - ``make signoff`` of release 2.2.1, stopped by the memory limit
     - n/a
     - n/a
     - n/a
     - 0
     - not reached
     - n/a
   * - `r39 <r39_signoff_2_2_1.rst>`_
     - ad03468
     - ``make signoff`` of release 2.2.1, clone beside the lock
     - +60.6 (SS)
     - 0
     - +3.2 (FF)
     - 0
     - SIGNOFF PASS, 29 checks; 195.4 mW; every own check passes
     - 114,537 cells
   * - `r40 <r40_signoff_2_1_1_stopped.rst>`_
     - 0ef5fe0
     - ``make signoff`` of release 2.1.1, stopped on its own skew check (92.5 ps)
     - n/a
     - n/a
     - n/a
     - 0
     - not reached
     - 109,718 cells
   * - `r41 <r41_signoff_1_1_1.rst>`_
     - 8908b57
     - ``make signoff`` of release 1.1.1, clone beside the lock
     - +26.9 (SS)
     - 0
     - +5.8 (FF)
     - 0
     - SIGNOFF PASS, 29 checks; 211.2 mW; own layout checks miss clock layers and utilization
     - 118,549 cells
   * - `r42 <r42_wrapped_pad_latency.rst>`_
     - b467694, 5118db6
     - RTL: the wrapped pad's prefix store and beat read, on every level
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 99,913 to 105,644 cells synthesized
   * - `r43 <r43_flow_targets.rst>`_
     - 0bda973, 6f52cb9, b696a89
     - final layouts of releases 1.1.1 and 2.1.1 on the tail pass's RTL, flow changes
     - +9.60 (1.1.1), +54.73 (2.1.1)
     - 0
     - +10.41, +12.09
     - 0
     - 0
     - skew of 2.1.1 49.0 / 51.5 ps; 1.1.1 trunks on M6/M7
   * - `r44 <r44_layouts_mended.rst>`_
     - 5118db6 to 0b8c27d
     - final layouts of every release on the mended RTL
     - +14.25 to +25.07
     - 0
     - +6.74 to +12.10
     - 0
     - 0
     - 99,559 to 105,740 cells synthesized
   * - `r45 <r45_signoff_2_0_1.rst>`_
     - 91bb46b
     - ``make signoff`` of release 2.0.1
     - +18.5 (SS)
     - 0
     - +9.0 (FF)
     - 0
     - SIGNOFF PASS, 28 checks; 282.0 mW; own checks miss skew and utilization
     - 99,532 cells synthesized
   * - `r46 <r46_signoff_1_0_1.rst>`_
     - 14a3e4e
     - ``make signoff`` of release 1.0.1
     - +35.3 (SS)
     - 0
     - +5.8 (FF)
     - 0
     - SIGNOFF PASS, 28 checks; 212.9 mW; own checks miss utilization
     - 105,625 cells synthesized
   * - `r47 <r47_signoff_2_1_1.rst>`_
     - 06ff91d
     - ``make signoff`` of release 2.1.1
     - +21.3 (SS)
     - 0
     - +7.8 (FF)
     - 0
     - SIGNOFF PASS, 29 checks; 282.0 mW; own checks miss utilization
     - 100,201 cells synthesized
