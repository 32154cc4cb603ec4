r29: release 2.1's two untripped bench checks, seen to fail
===========================================================

Two checks of release 2.1's bench had never failed: the check that ``rx_ready`` does not rise while ``gen_rst_n``
is low (its mutant in run r26 passed it), and the check that an overlap case finds a ``gen_clk`` edge at the port
phase that it asks for, which the bench's clocks always satisfy. The bench is locked, so each got a bad input of
its own, in ``make LEVEL=fault_injector_deep deep-eco1-sim-checks-bad`` (commit d38343e, in CI since 6d80d83).

Bad inputs
----------

- ``eco/bad/link_gate_reopens.patch`` changes the generator link gate of ``flush_control`` to
  ``gen_reset_pin | ~gen_link_open``. ``rx_ready`` still falls at once with the pin, but the gate gives way as
  soon as its synchronizer asserts, one ``gen_clk`` edge before the logic's reset clears the ``rx_ready``
  register, so ``rx_ready`` rises again while ``gen_rst_n`` is low.
- A ``gen_clk`` period of 941 ps, the port clock's own. 941 is prime, so only a multiple of it holds the phase
  between the clocks still, and an overlap that asks for another phase finds no anchor edge.

Both run the generator reset run in the simulator, and the target passes only if each run fails on its own check's
line; a run that could not be built does not count::

    BENCH FAIL 373500 ps test=gen_reset: rx_ready rose while gen_rst_n is low
    BENCH FAIL 12677904 ps test=gen_reset: item 2572: no gen_clk edge with port phase 346 ps

The target takes about 70 s, mostly the two builds. It was also seen to fail with a patch that changes nothing,
with the 1,000 ps period and with a patch that does not compile. The other simulator was not run on these inputs.
