# ----------------------------------------------------------------------------
# are_lane.toml  Sign-off configuration of the lane partition
# ----------------------------------------------------------------------------
include = "signoff/are_lane.limits.toml"
design  = "designs/are_lane.json"

[files]
synth = "build/flow/are_lane/results/asap7/are_lane/base/1_2_yosys.v"
odb   = "build/flow/are_lane/results/asap7/are_lane/eco/6_final.odb"
gds   = "build/flow/are_lane/results/asap7/are_lane/eco/6_final.gds"

# Sum register files
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

# The tracker's context array, simulated in the top bench that tests the lane
[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/are_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/are_lane.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for a scan flop at the floorplan and stitches four chains after the first placement"

# Port budgets: 60 % of the func period outside, half of the shift period
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.706]
output_ns = [-0.030, 0.706]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [-0.030, 5.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

