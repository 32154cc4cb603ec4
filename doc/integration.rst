Integration notes
=================

The fault injector is hardened flat and delivered as a GDS, a netlist, a LEF abstract, Liberty models for the slow and fast corners, SPEF and the functional and shift SDCs. ``make views`` builds them under ``build/fault_injector/views/``. This note lists what the chip around the block must provide and what it must expect.

Neighbours
----------

- The frame generator drives the ``rx_`` link on the west edge, and the MAC abuts the notch's inner vertical edge, where the ``tx_`` pins, ``port_clk`` and ``port_rst_n`` are. The ``scan_`` pins are on the south edge.
- The generator must restart with the first beat of a new frame after ``gen_rst_n``. The block clears its frame-in-progress state on a generator reset, so the remainder of an old frame would be taken as a new frame.
- The MAC must drop an open frame when ``port_rst_n`` is asserted. ``tx_valid`` falls at once and the rest of that frame never comes.
- At power-up both resets must be asserted together for at least 8 cycles of the slower clock, with both clocks running. Overlapping resets that are shorter than that, in mid-traffic, are outside the specification, because each side decides from its own synchronizers whether both are in reset.
- ``scan_enable`` and ``scan_mode`` must be tied low in functional use.

Timing at the boundary
----------------------

=================== =========================================================================
Path                Budget outside the block
=================== =========================================================================
``rx_`` inputs      450 ps of the ``gen_clk`` period, from the mean clock arrival
``rx_ready``        500 ps
``tx_`` outputs     330 ps of the ``port_clk`` period
``tx_ready``        330 ps
``scan_`` ports     2.0 ns of the 5.0 ns shift period
=================== =========================================================================

``gen_clk`` and ``port_clk`` are asynchronous. Inside the block every crossing is bounded to 900 ps.

Routing over the block
----------------------

Every fourth M7 track and every eighth M6 track, counted from the first track of the block's grid, are left free for the chip's SerDes control and telemetry routes. The LEF abstract leaves those tracks open and blocks the rest of M1 to M7. M8 and M9 carry the block's power grid.

Power
-----

The block is fed on its M9 straps. Its static IR drop, measured with the workload's activity, is part of the chip's budget of 2.5% on each rail, so the chip's own drop down to the block's straps must leave room for it.
