include = "signoff/fault_injector.limits.toml"
design = "design.json"

[files]
synth = "build/fault_injector/synth.v"
def = "build/fault_injector/placed.def"
gds = "build/fault_injector/final/fault_injector.gds"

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
