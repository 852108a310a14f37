# ----------------------------------------------------------------------------
# are_tracker.sdc  Tracker partition constraints, func and shift modes
# ----------------------------------------------------------------------------
# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.
# SIGNOFF_MODE selects func or shift. Without it (the implementation flow) the
# func clock is used and scan_en is left free, so shift paths get hold repair.

source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Clock clk
# ============================================================================

set period [dict get {flow 1176.0 func 1176.0 shift 10000.0} $mode]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35.0 [get_clocks clk]
set_clock_uncertainty -hold  10.0 [get_clocks clk]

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
set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late  1.10 -cell_delay $register_files

# ============================================================================
# Port budgets
# ============================================================================
# Delays count from the mean clock arrival at the tracker's registers. In func the
# top takes 60 % of the period outside (706 ps), leaving 470 ps inside. Shift
# gives half of its 10 ns period to each side. The minimum delays stand for
# hold: a top register launches no earlier than the lane's mean arrival (its
# clock-to-output covers the 30 ps of skew between levels), and a top register
# may capture up to 30 ps after it.

set outside    [at_mean_arrival clk]
set input_max  [dict get {flow 706.0 func 706.0 shift 5000.0} $mode]
set output_max [dict get {flow 706.0 func 706.0 shift 5000.0} $mode]
set input_min  0.0
set output_min -30.0

# Ingress, west edge
set ingress_in [get_ports {in_valid in_kind[*] in_malformed in_slot[*] in_beat[*] in_child[*] in_seq[*] in_epoch[*] pb_done hold_open}]
set_input_delay {*}$outside -max $input_max $ingress_in
set_input_delay {*}$outside -min $input_min $ingress_in

set ingress_out [get_ports {pb_valid pb_kind[*] pb_slot[*] nores}]
set_output_delay {*}$outside -max $output_max $ingress_out
set_output_delay {*}$outside -min $output_min $ingress_out

# Message queue, west edge
set message_in [get_ports {msg_credit_free msg_resend_free}]
set_input_delay {*}$outside -max $input_max $message_in
set_input_delay {*}$outside -min $input_min $message_in

set message_out [get_ports {msg_valid msg_data[*]}]
set_output_delay {*}$outside -max $output_max $message_out
set_output_delay {*}$outside -min $output_min $message_out

# Decision to the lanes, north edge
set decision [get_ports {dec_accum dec_first dec_emit}]
set_output_delay {*}$outside -max $output_max $decision
set_output_delay {*}$outside -min $output_min $decision

# Result headers and acks, east edge
set egress_in [get_ports {res_take hold_complete ack_valid ack_data[*]}]
set_input_delay {*}$outside -max $input_max $egress_in
set_input_delay {*}$outside -min $input_min $egress_in

set egress_out [get_ports {hdr_valid hdr_data[*]}]
set_output_delay {*}$outside -max $output_max $egress_out
set_output_delay {*}$outside -min $output_min $egress_out

# Configuration and register commands from the APB bridge, north edge
set register_in [get_ports {cfg_valid cfg_child_mask[*] cfg_timeout[*] cfg_replay_limit[*] cfg_epoch[*] cmd_valid cmd_kind[*] cmd_addr[*] cmd_mask[*]}]
set_input_delay {*}$outside -max $input_max $register_in
set_input_delay {*}$outside -min $input_min $register_in

set register_out [get_ports {cmd_done cmd_rdata[*]}]
set_output_delay {*}$outside -max $output_max $register_out
set_output_delay {*}$outside -min $output_min $register_out

# Reset, from a top register
set reset [get_ports rst_n]
set_input_delay {*}$outside -max $input_max $reset
set_input_delay {*}$outside -min $input_min $reset

# Scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $input_max $scan_inputs
set_input_delay {*}$outside -min $input_min $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $output_max $scan_outputs
set_output_delay {*}$outside -min $output_min $scan_outputs

if {$mode eq "flow"} {
    # scan_en switches only for shift, whose 10 ns period leaves about 5 ns
    # inside the partition. The flow times it on the func clock, so it gets
    # five periods (5.9 ns, less the input budget) instead of one.
    set_multicycle_path -setup 5 -from [get_ports scan_en]
    set_multicycle_path -hold  4 -from [get_ports scan_en]
}
