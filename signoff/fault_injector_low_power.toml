include = "signoff/fault_injector_low_power.limits.toml"
design = "lp/design.json"

# Release 2.2: release 2.1's function with every macro clock stopped while its macros are not accessed, laid out
# anew from synthesis on release 2.0's floorplan, macro placement, pins and grid. The layout under judgement: the
# final database, or an earlier stage's DEF given as -D layout=placed.def.
[vars]
layout = "final/fault_injector.def"

[files]
synth = "build/fault_injector_low_power/synth.v"
def = "build/fault_injector_low_power/$layout"
gds = "build/fault_injector_low_power/final/fault_injector.gds"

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
files = ["build/fault_injector_low_power/src/deep/tb/fault_injector_tb.sv"]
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
from = ["u_descriptor_store.write_gray", "u_flush_control.flush_request", "u_flush_control.port_acknowledge", "u_flush_control.port_reset_held"]
reason = "the Gray write pointer of the frame entry store, moving one step at a time; the flush request and acknowledge and the port's held reset flag are levels of a four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_descriptor_store.read_gray", "u_frame_buffer.read_gray"]
reason = "Gray read pointers of the frame entry store and the buffer, each moving one step at a time except once in a flush, when the port side loads the generator side's pointer in one step and its Gray copy may jump; the generator side admits nothing until the acknowledge, raised after the load, has passed its synchronizer, so it never acts on a value taken during the jump"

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
scheme = "other"
modes = ["func"]
from = ["gen_rst_n", "port_rst_n"]
to = ["u_flush_control.u_gen_reset_sample.stage1", "u_flush_control.u_port_reset_sample.stage1"]
reason = "each reset pin sampled by one flop for its link gate, which ANDs the sample with the pin and the two-flop copy, so that the gate stays shut until the logic has been reset when a first stage takes the fall of a two-cycle reset late; the flop can be metastable only in the cycle after the pin changes near an edge, and then the pin (after a fall) or the two-flop copy (after a release) holds the gate low, for any reset of a cycle or more. The structure is not verified by the crossing check, which takes no single-stage scheme, and the link gate testbench forces the link and logic synchronizers' first stages to either value at the sampled edge; it does not force the sample flop itself"

[[crossing]]
scheme = "qualified"
from = ["u_frame_buffer.u_buffer_writer.committed_pointer"]
reason = "held stable while the flush request is high; the port side loads it only after the request has passed its synchronizer"

# FROZEN
# Against the final database of release 2.1, which release 2.2 replaces on the chip: the same ports, pins and pin
# order, the same outline and the same grid above M7. Cells and the clock tree are laid out anew, since a gate at
# each macro clock pin changes the tree.
[frozen]
start = "build/fault_injector_deep_eco1/final/fault_injector.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
