# ----------------------------------------------------------------------------
# config.mk  ORFS settings of the top level
# ----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = are_top
export DESIGN_NICKNAME = are_top

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_COMMON  := $(PROJECT_ROOT)/flow/common
FLOW_TOP     := $(PROJECT_ROOT)/flow/are_top

# ============================================================================
# Synthesis
# ============================================================================

# Every level's RTL is read, and the partitions stay black boxes, so that
# only their ports are taken from it. The register-file models are read
# because the partitions' wrappers name them, and stay black boxes too.
TOP_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json)

export VERILOG_FILES     := $(wildcard $(addprefix $(PROJECT_ROOT)/,$(TOP_RTL) rtl/macros/*.sv))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/are_top.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = are_lane are_tracker fakeregfile_128x64 fakeregfile_32x46
export SYNTH_CANONICALIZE_TCL = $(FLOW_TOP)/synth_canonicalize.tcl

# Slow corner for mapping. LVT first gives the flops and the clock buffers,
# as in the partitions, so that the top's tree matches theirs. The top's
# logic is shallow, so it does without SLVT.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 1176

export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# ============================================================================
# Partition views and corners
# ============================================================================

# TOP_VIEWS names the folder of the partitions' LEF and Liberty views. The
# make fragment sets it from the floorplan on, once the views are written;
# synthesis needs none.
ifneq ($(TOP_VIEWS),)
export ADDITIONAL_LEFS = $(TOP_VIEWS)/are_lane.lef $(TOP_VIEWS)/are_tracker.lef
export ADDITIONAL_LIBS = $(TOP_VIEWS)/are_lane.SS.lib $(TOP_VIEWS)/are_tracker.SS.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TOP_VIEWS)/are_lane.SS.lib $(TOP_VIEWS)/are_tracker.SS.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TOP_VIEWS)/are_lane.FF.lib $(TOP_VIEWS)/are_tracker.FF.lib
endif

export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 20

# ============================================================================
# Floorplan
# ============================================================================

# Columns from west to east: ingress strip, lane column, channel, tracker
# column, channel, lane column, egress strip. Two rows of lanes with a
# channel between them, 4 um off the north and south edges. The die and
# core follow from the partitions' abstracts.
export PRE_FLOORPLAN_TCL = $(FLOW_TOP)/outline.tcl
export TOP_STRIP_WIDTH   = 20.0
export TOP_CHANNEL_WIDTH = 12.0
export TOP_EDGE_MARGIN   = 4.0
export TOP_CORE_INSET    = 1.08

# Assumed bump map: a checkerboard of 50 um pitch centred on the die
export TOP_BUMP_PITCH = 50.0

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Partitions by query, mirrored in the north row, on the routing tracks
export MACRO_PLACEMENT_TCL = $(FLOW_TOP)/block_place.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export TOP_MIN_ROW_BAND    = 6.0

# Top pins by edge in the order of the integration notes
export POST_MACRO_PLACE_TCL = $(FLOW_TOP)/pins.tcl

export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export PRE_TAPCELL_TCL    = $(FLOW_TOP)/rows.tcl
export PDN_TCL            = $(FLOW_TOP)/pdn.tcl

# ============================================================================
# Placement
# ============================================================================

# Top cells go only in the strips, the channels and the regions above and
# below the tracker. The channel mouths are kept half empty for routing.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_TOP)/channel_density.tcl
export TOP_MOUTH_DENSITY            = 0.5
export POST_GLOBAL_PLACE_TCL        = $(FLOW_TOP)/scan_stitch.tcl
export TOP_PORT_BUFFER              = BUFx2_ASAP7_75t_R

export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL   = $(FLOW_TOP)/channel_release.tcl

# Repair buffers on the nets from the north pins down to the lanes' inner
# edges can land over a lane, where there are no rows. The legalizer may
# carry them up to 100 um, to the nearest strip or channel.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {100 100}
export POST_DETAIL_PLACE_TCL  = $(FLOW_TOP)/place_finish.tcl

# Input ports whose path ends on a clock gate's enable; their cones are
# placed at the pin (gate_enables.tcl)
export TOP_ENABLE_PORTS = res_ready ctb_valid cmsg_ready

# ============================================================================
# Clock tree
# ============================================================================

# The partitions' clock pins are sinks whose Liberty gives the insertion
# delay of their routed trees, and the tree builder balances the top's
# registers against it. The views must come from the routed partitions by
# then. The SDC is read again once the tree is built, so that the port
# budgets count from the tree's mean arrival.
export PRE_CTS_TCL            = $(FLOW_TOP)/cts_wires.tcl
export POST_CTS_TCL           = $(FLOW_TOP)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PROJECT_SDC            = $(SDC_FILE)

# Latest sink that a delayed partition clock pin may give, on the estimate
# after the tree: the specification's 595 ps. The routed wires take the
# clock earlier than the estimate, not later: on R28 the lanes' pins came
# from 251 ps at the tree to 237.5 ps routed (SS), the lanes' latest sink
# from 576 to 553.9 ps and the top's from 579.4 to 563.9 ps. The former
# 580 ps held the lanes' pins 27 ps short of the top's mean, and the flat
# skew over all core sinks read 103.3 ps at SS (460.6 to 563.9 ps).
export TOP_INSERTION_LIMIT = 595

# A leaf delay buffer that drives more registers than this is not a BUFx4
# (post_cts.tcl, delay_cell)
export TOP_LEAF_BUFX4_REGISTERS = 24

# Register clock pins farther than this (um) from their leaf buffer move to
# a nearer leaf or get a buffer of their own (post_cts.tcl)
export TOP_CLOCK_SINK_REACH = 30

# Hold margin of scan hops within one leaf net, whose clocks routing cannot
# part; every other path keeps HOLD_SLACK_MARGIN
export TOP_SCAN_HOLD_MARGIN = 10

# ============================================================================
# Routing
# ============================================================================

# Global route repairs setup and hold again on its own parasitics, with the
# partitions' views at both corners.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_TOP)/grt_margins.tcl
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_TOP)/grt_port_hold.tcl

# Hold margin at global route of the paths from input ports, which lost
# 44 ps between this estimate and sign-off in R21 (grt_port_hold.tcl)
export TOP_INPUT_HOLD_MARGIN   = 50

# Fanout bound of the repair at global route (grt_margins.tcl)
export TOP_MAX_FANOUT          = 24

# Wire-length bound (um) between repeaters of the repair at global route
# and after its input-port hold round (grt_margins.tcl)
export TOP_MAX_WIRE_LENGTH    ?= 100
# Setup slack (ps) under which a net of an input port's path stays out of
# that bound (grt_margins.tcl)
export TOP_WIRE_BOUND_SLACK   ?= 100

# Layer assignment by wire resistance. Without it the global router kept
# long nets on the lowest free horizontal layer: R21's worst slew net ran
# 216 um on M2 (40 Ohm/um against M6's 12) along the rows above the
# partitions and reached 553 ps at SS, where the repair's estimate had
# left it under the limit.
export ENABLE_RESISTANCE_AWARE = 1

# Layers closed to routing in the bands between a partition and
# the die edge, which have no rows for repeaters (grt_margins.tcl)
export TOP_BAND_CLOSED_LAYERS  = M2 M3 M4

# ============================================================================
# Finishing
# ============================================================================

# The platform gives M8 and M9 no resistance, and the grid's drop analysis
# in the final report stops without it.
export PRE_FINAL_REPORT_TCL = $(FLOW_TOP)/final_rc.tcl

# The partitions' GDS joins the top's at the end, from the databases that
# the views came from (TOP_PARTITION_GDS). Their register files have an
# empty layout in the kit.
export ADDITIONAL_GDS  = $(TOP_PARTITION_GDS)
export GDS_ALLOW_EMPTY = fake.*
