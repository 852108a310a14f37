# ----------------------------------------------------------------------------
# are_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include  = "signoff/are_top.limits.toml"
design   = "design.json"
patience = 3

# Results of the lane's last stage, its ECO
[vars]
lane = "build/flow/are_lane/results/asap7/are_lane/eco"

[files]
synth = "build/top_flow/results/asap7/are_top/base/1_2_yosys.v"
odb   = "build/top_flow/results/asap7/are_top/eco/6_final.odb"
gds   = "build/top_flow/results/asap7/are_top/eco/6_final.gds"

# ============================================================================
# Partitions and register files
# ============================================================================

# Views of the routed partitions, each Liberty file written in a session of
# its own corner
[[macro]]
name = "are_lane"
lef  = "build/top_flow/views/are_lane.lef"
gds  = "$lane/6_final.gds"
lib  = { slow = "build/top_flow/views/are_lane.SS.lib", typical = "build/top_flow/views/are_lane.TT.lib", fast = "build/top_flow/views/are_lane.FF.lib" }

[[macro]]
name = "are_tracker"
lef  = "build/top_flow/views/are_tracker.lef"
gds  = "build/flow/are_tracker/results/asap7/are_tracker/base/6_final.gds"
lib  = { slow = "build/top_flow/views/are_tracker.SS.lib", typical = "build/top_flow/views/are_tracker.TT.lib", fast = "build/top_flow/views/are_tracker.FF.lib" }

# Inside the partitions: sum and bitmap arrays, slot context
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

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/are_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/are_top.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every top flop for a scan flop at the floorplan and stitches the four core chains and the APB chain after global placement; chains 0 to 19 pass through the partitions"

# Outside shift the scan ports carry no data. The partitions' views keep the
# arcs of their scan pins, so the ports get a short budget of their own.
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["cmsg_data[30]", "cmsg_data[31]", "res_hdr[7]", "res_hdr[8]", "res_hdr[9]", "res_hdr[10]",
            "res_hdr[11]", "res_hdr[30]", "res_hdr[31]", "res_hdr[32]", "res_hdr[33]", "res_hdr[34]",
            "res_hdr[35]", "res_hdr[36]", "res_hdr[37]", "res_hdr[38]", "res_hdr[39]", "res_hdr[40]",
            "res_hdr[41]", "res_hdr[42]", "res_hdr[43]", "res_hdr[44]", "res_hdr[45]", "res_hdr[46]",
            "res_hdr[47]"]
reason = "fields that the message formats hold at zero: bits 31:30 of a child message, and the child field (11:7) and bits 47:30 of a result header"

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "paddr is a byte address whose bits 1:0 the register map ignores (interface, section 1)"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.bridge_req*"]
reason = "APB handshake request into the core"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.bridge_op*", "u_apb.bridge_cmd_kind*", "u_apb.bridge_index*", "u_apb.bridge_data*", "u_apb.shadow_*"]
reason = "request data and configuration copies, held still while the request is up; the core loads them only after its synchronized request has risen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_core.core_ack*", "u_cdc_core.core_busy*", "u_cdc_core.core_link_up*", "u_cdc_core.cfg_valid*"]
reason = "core acknowledge and status into the APB side"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_core.core_rdata*"]
reason = "read data, held still from before the acknowledge rises until the next request"

# ============================================================================
# Power
# ============================================================================
# Bumps of the assumed bump map, a checkerboard of 50 um pitch centred on the
# die (394.794 x 198.18 um, 8 x 4 bumps). Each feeds the M9 strap of its
# own net beside it, 1.5 um west (VDD) or east (VSS), at the bump's
# height. The grid script prints these points for the outline that the
# partitions' sizes give.

[power]
sources.VDD = [["M9",  20.90,  24.09], ["M9", 120.90,  24.09], ["M9", 220.90,  24.09], ["M9", 320.90,  24.09],
               ["M9",  70.90,  74.09], ["M9", 170.90,  74.09], ["M9", 270.90,  74.09], ["M9", 370.90,  74.09],
               ["M9",  20.90, 124.09], ["M9", 120.90, 124.09], ["M9", 220.90, 124.09], ["M9", 320.90, 124.09],
               ["M9",  70.90, 174.09], ["M9", 170.90, 174.09], ["M9", 270.90, 174.09], ["M9", 370.90, 174.09]]
sources.VSS = [["M9",  73.90,  24.09], ["M9", 173.90,  24.09], ["M9", 273.90,  24.09], ["M9", 373.90,  24.09],
               ["M9",  23.90,  74.09], ["M9", 123.90,  74.09], ["M9", 223.90,  74.09], ["M9", 323.90,  74.09],
               ["M9",  73.90, 124.09], ["M9", 173.90, 124.09], ["M9", 273.90, 124.09], ["M9", 373.90, 124.09],
               ["M9",  23.90, 174.09], ["M9", 123.90, 174.09], ["M9", 223.90, 174.09], ["M9", 323.90, 174.09]]

# ============================================================================
# Coverage
# ============================================================================

[[coverage.exclude]]
module = "are_trk_counters"
text   = ["if (addr_q[3:0] < 4'(COUNTERS)) begin", "end else if (addr_q == ADDR_FAILED) begin"]
reason = "the register bridge sends the tracker only the read indices 0 to 2 (STATE_LO, STATE_HI, FAILED) and 16 to 27 (the counters), so the read decode never falls through to its default"

