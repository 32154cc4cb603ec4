include = "signoff/fault_injector_deep_eco1.limits.toml"
design = "eco/deep_design.json"

# Release 2.1: functional ECO 1 of the derivative (overlapping resets) on the routed database of release 2.0.
[vars]
layout = "final/fault_injector.def"

[files]
synth = "build/fault_injector_deep_eco1/synth.v"
def = "build/fault_injector_deep_eco1/$layout"
gds = "build/fault_injector_deep_eco1/final/fault_injector.gds"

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
scheme = "qualified"
from = ["u_frame_buffer.u_buffer_writer.committed_pointer"]
reason = "held stable while the flush request is high; the port side loads it only after the request has passed its synchronizer"

# FROZEN
# Against the final database of release 2.0. The ECO adds the patch's cone and removes the gates that the cone left
# dead; every other cell stays where it was, and the grid above M7 is not touched.
[frozen]
start = "build/fault_injector_deep/final/fault_injector.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = ["_097704_", "_098140_", "_098366_", "_098367_", "_098376_", "_098378_", "_098380_", "_098383_", "_098384_",
    "_098385_", "_098386_", "_104047_", "_104048_", "_104049_", "_106788_", "_107584_", "_122566_", "_122567_",
    "_122568_", "_122569_", "_122583_", "_123215_", "_123216_", "_123410_", "_123411_", "_123412_", "_129542_",
    "_129543_", "_130801_", "_137929_", "_138340_", "_138574_", "_138575_", "_138576_", "_139565_", "_139566_",
    "_146975_", "_146976_", "_146979_", "_146984_", "_146985_", "_146986_", "_146987_", "_146988_", "_146989_",
    "_146990_", "_146991_", "_146992_", "_146993_", "_146994_", "_146995_", "_146996_", "_146997_", "_146998_",
    "_147000_", "_148386_", "_148387_", "_148388_", "_148389_", "_148390_", "_148391_", "_148392_", "_148393_",
    "_148465_", "_148466_", "_148467_", "_148468_", "_148469_", "_148478_", "_148562_", "_148563_", "_148564_",
    "_148565_", "_148566_", "_148658_", "_148662_", "_148870_", "_148871_", "_148950_", "_149175_", "_149179_",
    "_149180_", "_149181_", "_149182_", "_149183_", "_149184_", "_149185_", "_149186_", "_149187_", "_149188_",
    "_149189_", "_149190_", "_149191_", "_149192_", "_149193_", "_149194_", "_149195_", "_149196_", "_149197_",
    "_149198_", "_149199_", "_149200_", "_149201_", "_149202_", "_149203_", "_149204_", "_149205_", "_149206_",
    "_149207_", "_149208_", "_149210_", "_149211_", "_149212_", "_149226_", "_149227_", "_149228_", "_149229_",
    "_149230_", "_149231_", "_149232_", "_149233_", "_149234_", "_149235_", "_149236_", "_149237_", "_149238_",
    "_149239_", "_149240_", "_149241_", "_149284_", "_149285_", "_149431_", "_149432_", "_152369_", "_152370_",
    "_152371_", "_152372_", "_152373_", "_152374_", "_152375_", "_152376_", "_152377_", "_152378_", "_152379_",
    "_152380_", "_152381_", "_152382_", "_152383_", "_152384_", "_152385_", "_152386_", "_152387_", "_152388_",
    "_152389_", "_152390_", "_152391_", "_152392_", "_152393_", "_152394_", "_152404_", "_152405_", "_152406_",
    "_152407_", "_152408_", "_152414_", "_152416_", "_152417_", "_152418_", "_152419_", "_152420_", "_152421_",
    "_152422_", "_152423_", "_152424_", "_152465_", "_152466_", "_152467_", "_152468_", "_152469_", "_152470_",
    "_152471_", "_152472_", "_152512_", "_152547_", "_152548_", "_152549_", "_152550_", "_152551_", "_152974_",
    "_152975_", "_152976_", "_152977_", "_152978_", "_152979_", "_153001_", "_153002_", "_153003_", "_153004_",
    "_153005_", "_153006_", "_153007_", "_153025_", "_153026_", "_153027_", "_153028_", "_153029_", "_153030_",
    "_153031_", "_153032_", "_153033_", "_153034_", "_153035_", "_153036_", "_153037_", "_153038_", "_153039_",
    "_153040_", "_153041_", "_156160_", "_156161_", "_156162_", "_156163_", "_156164_", "_156178_", "_156179_",
    "_156180_", "_156181_", "_156182_", "_156183_", "_156184_", "load_slew18257", "load_slew18259", "rebuffer10363",
    "rebuffer13517", "rebuffer13524", "rebuffer158", "rebuffer17534", "rebuffer19272", "rebuffer19273",
    "rebuffer19524", "rebuffer19525", "rebuffer223", "rebuffer227", "rebuffer3758", "rebuffer4930",
    "u_flush_control.request_armed$_DFFE_PP_"]
reason = "the 245 removed gates are the old next-state logic of the changed registers and clock gate enables, left with no load by the patch and swept (placement); u_flush_control.request_armed is the patch's new register, a sink added on an existing port_clk leaf (clock_tree)"

# GOALS OF THE ECO
# From the patch's cone (doc/spec.rst, release 2.1): 456 gates copied for the next state of the new register and the 93 changed registers
# and the 7 clock gate enables that read the new register, 36 buffers that give the cone's loads on shared layout
# nets a driver of their own, 2 slew buffers of the repair and the new register, 495 cells in all; the 245 old
# gates that they leave dead; no cell of the release moved; and at most twice the 1,109 nets that the added and
# removed cells touch routed again, since the router also moves some neighbouring wires.
[[goal]]
figure = "cells_added"
max = 495

[[goal]]
figure = "cells_removed"
max = 245

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2218
