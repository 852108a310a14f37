# ----------------------------------------------------------------------------
# are_top.sdc  Top-level constraints, func and shift modes
# ----------------------------------------------------------------------------
# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.
# SIGNOFF_MODE selects func or shift. Without it (the implementation flow) the
# func clocks are used and scan_en is left free, so shift paths get hold repair.

source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Clocks
# ============================================================================

set core_period [dict get {flow 1176.0 func 1176.0 shift 10000.0} $mode]
set apb_period  10000.0

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

set_clock_uncertainty -setup 35.0 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  10.0 [get_clocks {clk pclk}]

# Mode
if {$mode eq "func"} {
    # Scan enable is held low in functional operation.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Scan enable is held high while the chains shift.
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so they take 10 % both ways.
# They are instances of the top only where the partitions are read flat.
set register_files [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_32x46}]
if {[llength $register_files]} {
    set_timing_derate -early 0.90 -cell_delay $register_files
    set_timing_derate -late  1.10 -cell_delay $register_files
}

# ============================================================================
# Crossings between clk and pclk
# ============================================================================
# The APB bridge crosses by a four-phase handshake. The request and the
# acknowledge pass two-flop synchronizers, and the request data, the
# configuration copies and the read data are held still from before their
# handshake edge until it has been seen on the other side. Each direction is
# bounded by one core period, which keeps the held data settled before the
# synchronized edge can sample it, and has no hold check.

set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] ;# APB to core handshake, bounded to one core cycle
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk] ;# asynchronous clocks, the synchronizers take care of hold

set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] ;# core to APB handshake, bounded to one core cycle
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk] ;# asynchronous clocks, the synchronizers take care of hold

# ============================================================================
# Resets
# ============================================================================
# rst_n and presetn are asynchronous at the pins and enter only the first
# stages of their synchronizers, so each is bounded to one core period from
# the pin and has no hold check.

set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] ;# asynchronous core reset into its synchronizer
set_false_path -hold -from [get_ports rst_n] ;# asynchronous core reset, no hold relation to clk

set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn] ;# asynchronous APB reset into its synchronizer
set_false_path -hold -from [get_ports presetn] ;# asynchronous APB reset, no hold relation to pclk

# ============================================================================
# Port budgets
# ============================================================================
# Delays count from the mean clock arrival at the top's registers. The func
# figures are the specification's; shift gives half of its 10 ns period to
# each side.

set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

proc budget {way outside ports max} {
    set_${way}_delay {*}$outside -max $max $ports
    set_${way}_delay {*}$outside -min 0.0  $ports
}

# West edge, port crossbar
set west_in  [get_ports {ctb_valid ctb_hdr[*] ctb_data[*] cmsg_ready}]
set west_out [get_ports {ctb_ready cmsg_valid cmsg_data[*]}]
budget input  $core_outside $west_in  [dict get {flow 530.0 func 530.0 shift 5000.0} $mode]
budget output $core_outside $west_out [dict get {flow 420.0 func 420.0 shift 5000.0} $mode]

# East edge, uplink
set east_in  [get_ports {res_ready ack_valid ack_data[*]}]
set east_out [get_ports {res_valid res_hdr[*] res_data[*] ack_ready}]
budget input  $core_outside $east_in  [dict get {flow 590.0 func 590.0 shift 5000.0} $mode]
budget output $core_outside $east_out [dict get {flow 470.0 func 470.0 shift 5000.0} $mode]

# North edge, APB
set apb_in  [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
budget input  $apb_outside $apb_in  5000.0
budget output $apb_outside $apb_out 5000.0

# ============================================================================
# Scan
# ============================================================================
# Chains 0 to 23 shift on clk, chain 24 (the APB registers) on pclk.

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 24} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set apb_scan_in   [get_ports {scan_in[24]}]
set apb_scan_out  [get_ports {scan_out[24]}]

# Outside shift the chains carry no data, but the partitions' views keep
# the arcs of their scan pins, so the ports are timed there with a short
# budget of their own.
set scan_max [dict get {flow 300.0 func 300.0 shift 5000.0} $mode]
budget input  $core_outside $core_scan_in  $scan_max
budget output $core_outside $core_scan_out $scan_max
budget input  $apb_outside  $apb_scan_in   $scan_max
budget output $apb_outside  $apb_scan_out  $scan_max

# In the flow scan_en is free, so that both the functional and the shift
# paths are repaired. Both modes of sign-off hold it by case analysis, so its
# own delay stands at the clock edge here.
if {$mode eq "flow"} {
    set_input_delay {*}$core_outside -max 0.0 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
}
