r20: further DRC draws of the ECO's windows
===========================================

Run r17 left 10 of the 49 DRC windows that the ECO touches unjudged by sign-off's DRC, which checks a fifth of
the die's 728 windows in a run. We drew more windows on the same GDS (the ECO's final layout of commit 9bd4909,
rebuilt byte for byte in the working build), each draw ``signoff run signoff/fault_injector_eco1.toml --only drc
--seed N -j 4 --out build/signoff/eco1_drc_sN``. A draw cuts its windows within three minutes of its start, so
each was first screened: a draw whose windows held none of the unjudged ones was stopped there and left no
verdict, and a draw that held one ran to its end.

============================= ====================================================================
Seeds                         Outcome
============================= ====================================================================
10, 12, 13, 14, 29            ran whole, drc PASS (3 of 3 items), about 20 minutes each
11, 15 to 28                  stopped after the cut: none of their windows was unjudged
30, 31, 33                    stopped unfinished when the derivative's sign-off needed the memory;
                              not counted
============================= ====================================================================

The six windows that these draws judged (``make eco1-windows``, columns of 9.92 um and rows of 9.73 um):

::

    column  row      x      y  change                 judged by
         0   13    0.0  126.5  cell, net, removed     seed 13
         0   15    0.0  146.0  cell, net              seed 10, seed 13
         0   17    0.0  165.4  removed                seed 12
         1    4    9.9   38.9  net, removed           seed 14
         1   20    9.9  194.6  net                    seed 29
         5   19   49.6  184.9  net                    seed 10, seed 13, seed 29

45 of the 49 windows are now judged, every one of them passing. Four are not:

::

    column  row      x      y  change                 judged by
         0    0    0.0    0.0  net                    none
         0    1    0.0    9.7  net                    none
         0    2    0.0   19.5  net                    none
         0    3    0.0   29.2  net                    none

These four stand at the die's southwest corner: the core margin, the pin channel west of the first rule macro
and the macro's west edge, with no cell row in them. None of 29 draws held any of them (the ECO run's own,
seeds 2 to 10, 12 to 14 and 29 whole, and the 15 screened seeds), while the windows of column 0 just above
them were drawn up to twelve times. At one draw in five a window would be missed 29 times in a row about once
in 650, so the draw evidently does not pick windows without cell rows. More seeds will not judge them. They
stay in ``signoff/pending`` under ``eco1_drc_windows``, with this as the reason. Our own differential DRC
(``make eco1-drc``) covers all 49 windows and finds no broken rule in them.

The windows list first counted the window files of any folder that it was given, so a stopped draw would have
counted as judged; the stopped draws' folders were removed before the list above was made. The script now
counts a folder only when the run's ``report.json`` gives its drc check as passed, and refuses a folder with
window files and no report, as a stopped draw leaves it. The seeds' folders alone (without the ECO run's own,
whose build folder has since been removed) still give 45 of 49.
