r13: the slew round
===================

Run r12 left one pin over the slew limit: delay cell hold16496 drove its net to the frame buffer's write data
pin ``wdata_in[24]`` of ``g_bank[0].g_col[2]`` at 0.359 ns (sign-off) and 0.369 ns (our extraction), against
0.32 ns. Each of the three ECO rounds repairs slew and then hold on its input's extraction, and then routes its
changes. The router led that round's new net round the macro (58 um of wire), and no later step judged it.

The cause is that the last step that changes cells does so on estimates, so a further round of the same kind
would leave the same kind of pin. Commit f51e5a6 adds a slew round after the third ECO round
(``flow/slew.tcl``). It reads the third round's own extraction, resizes each driver over the limit and adds
no cell, so only the nets of a resized cell are routed again. A driver takes the first cell of its list that
brings its output to 80% of the limit or below, keeps every path through it at least 12 ps above hold at SS
and FF (the ECO's hold margin), and keeps setup met. The delay cells all have the same output drive: on our
extraction HB1xp67 to HB4xp67 drove the net at 0.369 to 0.374 ns. So a delay cell may become a buffer where
hold keeps its margin. The round turned hold16496 into a BUFx2, and its net then read 0.131 ns, with 37.0 ps of
hold at FF and 587 ps of setup. The cell moved 4.1 um, and one router call left no violation.

The final timing stage now fails when its report on the final layout's extraction shows negative slack or any
slew, capacitance or fanout violation (``scripts/check_final_timing.py``). It is seen to refuse r12's report
(``make final-timing-bad``, a step of CI).

Run r13 is sign-off's slack and electrical checks on this layout (commit f51e5a6, ``-j 6``)::

    FAIL  electrical   13 of 15 items passed, 1137 s
            fail pending/slew/func/SS: nothing fails under the pending row fault_injector:electrical:slew/func/SS: remove the row
            fail pending/slew/shift/SS: nothing fails under the pending row fault_injector:electrical:slew/shift/SS: remove the row
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 1140 s
    figures: period_ns=1 setup_slack_ns=0.032668 hold_slack_ns=0.004789

Every slew and capacitance item passed (worst slew hold18160/Y 0.2974 ns at SS; worst load 16.67 fF against
23.04 fF), and the two failures are the pending rows that no longer had a miss under them. Commit 126111a
empties ``signoff/pending``.

===================================== ===================== =====================
Figure                                r12 (d7c7033)         r13 (f51e5a6)
===================================== ===================== =====================
Setup at SS (func)                    +32.7 ps              +32.7 ps
Hold at FF                            +4.8 ps               +4.8 ps
Worst slew (sign-off, SS)             0.359 ns, 1 pin over  0.297 ns, none over
Our extraction: setup / hold          +24.7 / +12.1 ps      +24.7 / +12.1 ps
===================================== ===================== =====================
