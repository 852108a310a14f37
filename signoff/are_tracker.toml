# ----------------------------------------------------------------------------
# are_tracker.toml  Sign-off configuration of the tracker partition
# ----------------------------------------------------------------------------
include = "signoff/are_tracker.limits.toml"
design  = "designs/are_tracker.json"

[files]
synth = "build/flow/are_tracker/results/asap7/are_tracker/base/1_2_yosys.v"
odb   = "build/flow/are_tracker/results/asap7/are_tracker/base/6_final.odb"
gds   = "build/flow/are_tracker/results/asap7/are_tracker/base/6_final.gds"

# Arrival bitmap and slot context register files
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["rtl/macros/fakeregfile_32x46.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/are_tracker.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/are_tracker.sdc"]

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

# ============================================================================
# Coverage
# ============================================================================

[[coverage.exclude]]
module = "are_trk_counters"
text   = ["if (addr_q[3:0] < 4'(COUNTERS)) begin", "end else if (addr_q == ADDR_FAILED) begin"]
reason = "the register bridge sends the tracker only the read indices 0 to 2 (STATE_LO, STATE_HI, FAILED) and 16 to 27 (the counters), so the read decode never falls through to its default"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["hdr_data[7]", "hdr_data[8]", "hdr_data[9]", "hdr_data[10]", "hdr_data[11]", "hdr_data[30]",
          "hdr_data[31]", "hdr_data[32]", "hdr_data[33]", "hdr_data[34]", "hdr_data[35]", "hdr_data[36]",
          "hdr_data[37]", "hdr_data[38]", "hdr_data[39]", "hdr_data[40]", "hdr_data[41]", "hdr_data[42]",
          "hdr_data[43]", "hdr_data[44]", "hdr_data[45]", "hdr_data[46]", "hdr_data[47]",
          "msg_data[30]", "msg_data[31]"]
reason = "fields that the message formats hold at zero: the child field (11:7) and bits 47:30 of a result header, and bits 31:30 of a child message"

