include = "signoff/fault_injector_eco1.limits.toml"
design = "eco/design.json"

# Release 1.1: functional ECO 1 (suspend and resume) on the routed database of release 1.0.
[vars]
layout = "final/fault_injector.def"

[files]
synth = "build/fault_injector_eco1/synth.v"
def = "build/fault_injector_eco1/$layout"
gds = "build/fault_injector_eco1/final/fault_injector.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every register for its scan twin and stitches 16 chains by location; scan_out is tied low in the RTL"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_descriptor_fifo.read_gray", "u_descriptor_fifo.write_gray", "u_frame_buffer.read_gray", "u_flush_control.flush_request", "u_flush_control.port_acknowledge", "u_flush_control.port_reset_held"]
reason = "Gray pointers of the descriptor FIFO and the buffer read pointer, each moving one step at a time; the flush request and acknowledge and the port's held reset flag are levels of a four-phase handshake"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["gen_rst_n"]
to = ["u_gen_reset.stage1", "u_flush_control.u_gen_link_sync.stage1", "u_flush_control.u_gen_reset_seen.stage1"]
reason = "the generator reset pin, synchronized on both edges for the generator logic and the rx link gate, and seen by the port side through its own synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["port_rst_n"]
to = ["u_port_reset.stage1", "u_flush_control.u_port_link_sync.stage1", "u_flush_control.u_port_reset_seen.stage1"]
reason = "the port reset pin, synchronized on both edges for the port logic and the tx link gate, and seen by the generator side through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_frame_buffer.u_buffer_writer.committed_pointer"]
reason = "held stable while the flush request is high; the port side loads it only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_descriptor_fifo.g_entry[*].word"]
reason = "an entry is written one edge before the Gray write pointer that covers it moves, and is read only once the synchronized pointer shows it"

# FROZEN
# Against the final database of release 1.0. The ECO adds the patch's cone and removes the gates that it left
# dead; every other cell stays where it was, and the grid above M7 is not touched.
[frozen]
start = "build/fault_injector/final/fault_injector.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = ["_103419_", "_103421_", "_110645_", "_133053_", "_146802_", "_146856_", "rebuffer312", "rebuffer313",
    "u_rule_table.rules_suspended$_DFFE_PP_"]
reason = "the eight removed gates are the old cone of the two changed registers, left with no load by the patch and swept (placement); u_rule_table.rules_suspended is the patch's new register, a sink added on an existing gen_clk leaf (clock_tree)"

# GOALS OF THE ECO
# From the patch's cone (doc/spec.rst, release 1.1): one new register and 22 gates, the eight old gates that
# they leave dead, no cell of the release moved, and at most twice the 56 nets that the cone touches routed again,
# since the router also moves some neighbouring wires.
[[goal]]
figure = "cells_added"
max = 23

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 112
