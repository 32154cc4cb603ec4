r40: release 2.1.1's sign-off, stopped on its own skew check
============================================================

Run r40 is ``make signoff SIGNOFF_LEVELS=fault_injector_deep_eco1 SIGNOFF_CORES=8`` on a clone of commit 0ef5fe0
with run r37's first layout of release 2.1.1. Its own checks run before the sign-off command, and the skew check
failed on ``gen_clk``::

    FAIL  skew gen_clk: 92.5 ps over 20856 sinks (27 macro clock pins), at most 80 ps
    PASS  skew port_clk: 74.3 ps over 9444 sinks (24 macro clock pins), at most 80 ps

A level with a failing own check is not signed off whatever the command says, so the run was stopped there, and
the hour went to release 1.1.1's sign-off (run r41). The cause and the second layout are in run r37.
