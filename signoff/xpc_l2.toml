include = "signoff/xpc_l2.limits.toml"
design = "designs/xpc_l2.json"

# -D build=FOLDER judges the flow's results in another folder
[vars]
build = "build/flow_l2"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# The kit's LEF and Liberty are found by name; the kit ships no usable model
# for these, so the project's own stand in.
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Drive and load of every port, as the SDC sets them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan pins: 30% of the chain's clock period in functional mode
[[timing.port]]
name = "scan_*[7]"
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.266]
output_ns = [0.0, 0.266]

# Shift mode keeps the functional budgets and gives the scan pins 3 ns
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "lpb_*"
modes = ["shift"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# Coverage
[[coverage.exclude]]
module = "xpc_axi"
text = ["default:"]
reason = "the state register holds only the five encoded states after reset, so the default arm is reached by no input"

[[coverage.exclude]]
module = "xpc_sequencer"
text = ["default:"]
reason = "the state register holds only idle, running and draining after reset, so the default arm is reached by no input"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset pin, synchronized for assertion and release in the clk domain by xpc_reset_sync"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
reason = "AXI reset pin, synchronized for assertion and release in the aclk domain by xpc_reset_sync"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wstrb"]
reason = "every register and table access is a whole 32-bit word, so the byte address bits and the write strobes are not used"

# Views committed for chip integration, equal to those that make GRADE=xpc_l2
# handoff builds. They stand in a folder of their own, where the patterns of
# xpc's entries do not reach.
[[rebuilt]]
committed = "views/xpc_l2/xpc_l2.lef"
built = "build/handoff_l2/xpc_l2.lef"

[[rebuilt]]
committed = "views/xpc_l2/xpc_l2_*.lib"
built = "build/handoff_l2/xpc_l2_*.lib"

[[rebuilt]]
committed = "views/xpc_l2/xpc_l2_*.sdc"
built = "build/handoff_l2/xpc_l2_*.sdc"
