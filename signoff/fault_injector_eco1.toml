include = "signoff/fault_injector_eco1.limits.toml"
design = "eco/design.json"

# Release 1.1: release 1.0 with the suspend and resume opcode, laid out from synthesis.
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

# MENDS' RUNS
# The span length and wrapped pad frames of lp/vectors, on the level's own RTL. The twelve runs of the
# design file leave no room for them, and without them the wrapped pad's prefix store and beat read are not reached.
[[extra_bench]]
top = "fault_injector_tb"
files = ["build/fault_injector_eco1/src/tb/fault_injector_tb.sv"]
plusargs = ["+test=length_rules +vectors=lp", "+test=length_wrap_pad +vectors=lp", "+test=wrap_pad_beats +vectors=lp"]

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
# Against the final database of release 1.0, which this release replaces on the chip: the same ports, pins and
# pin order, the same outline and the same grid above M7. Cells and the clock tree are laid out anew.
[frozen]
start = "build/fault_injector/final/fault_injector.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
