Integration notes
=================

The fault injector is hardened flat and delivered as a GDS, a netlist, a LEF abstract, Liberty models for the slow and fast corners, SPEF and the functional SDC. ``make gds`` and ``make views`` build them under ``build/fault_injector/final/``. This note lists what the chip around the block must provide and what it must expect.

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

Hand-off views
--------------

Every view is written from the final routed database, ``build/fault_injector/final.odb``, and checked against the DEF that the ECO stage writes beside it (``final/fault_injector.def``). A target fails, and the GDS is deleted, when a check finds a view missing, empty or short of something.

======================================== ================================================ ==========================================================
File in ``final/``                       Made by                                          Holds, and what is checked
======================================== ================================================ ==========================================================
``fault_injector.gds``                   the layout tool, streaming the database with     every cell instance of the DEF, every via cut on V1 to V9
                                         the kit's standard-cell layouts                  (counted by layer against the DEF), a label on every pin
``fault_injector.lef``                   the layout tool's abstract, whose obstructions   pins on M4, M5 and M9; obstructions over the L-shape only,
                                         are redrawn over the L-shaped outline            with the reserved M6 and M7 tracks open
``fault_injector_ss.lib``, ``_ff.lib``   one layout session for each corner, from the     setup and hold at the inputs, clock to output, clock
                                         wires extracted in that session                  insertion and pin loads; both clocks' pins have arcs, and
                                                                                          every fast clock-to-output arc is faster than the slow one
``fault_injector_ss.spef``, ``_ff.spef`` the extraction in each corner's session          parasitics of every routed net of the DEF
``fault_injector.v``                     the layout tool's netlist                        every logic cell; fill, tap and decap cells are left out
``fault_injector.sdc``                   the layout tool, from the functional constraints both clocks, the port delays and the crossings' bounds
======================================== ================================================ ==========================================================

The abstract can't carry the L-shape as an outline, because the kit's technology LEF has no OVERLAP layer. Its ``SIZE`` is the bounding rectangle, and the notch is the part of that rectangle with no obstruction on any layer. On M6 and M7 each reserved track is open over the width of a minimum wire plus the minimum spacing on each side, which is exactly how far the block's own metal stays from it. M8 and M9 are blocked over the whole L-shape, and the supply pins are the M9 straps.

The timing models are written without the constraints' driving cells, because a driving cell on a clock port is counted into every arc. Each corner is loaded in a session of its own, because with both corners loaded the fast model can take the slow corner's clock-to-output times. The models leave out the path exceptions that use ``-through`` or ``-to``, so they can be tighter than the block itself. The kit has one set of extraction rules, so the two SPEF files hold the same wires and the corners differ only in their cells.

Note the following limits of the views:

- The kit has no layout for ``fakeram_256x64`` or ``fakeregfile_128x64``, so both are empty cells in the GDS and their content must come from the memory supplier.
- The scan ports are not held by case analysis in the timing models, so the models also contain the shift paths.
- ``make views-bad`` runs the same checks on damaged copies (a GDS without its V1 vias, the tool's rectangular abstract, the corners' models swapped, a SPEF short of one net) and fails if any of them passes.

Power
-----

The block is fed on its M9 straps. Its static IR drop, measured with the workload's activity, is part of the chip's budget of 2.5% on each rail, so the chip's own drop down to the block's straps must leave room for it.
