# ----------------------------------------------------------------------------
# are_lane.sdc  Lane partition constraints, func and shift modes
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Port budgets
# ============================================================================
# Delays count from the mean clock arrival at the lane's registers. In func the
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
set ingress [get_ports {in_valid in_addr[*] in_data[*]}]
set_input_delay {*}$outside -max $input_max $ingress
set_input_delay {*}$outside -min $input_min $ingress

# Tracker decision, inner edge
set decision [get_ports {dec_accum dec_first dec_emit}]
set_input_delay {*}$outside -max $input_max $decision
set_input_delay {*}$outside -min $input_min $decision

# Result queue, egress on the east edge
set take [get_ports res_take]
set_input_delay {*}$outside -max $input_max $take
set_input_delay {*}$outside -min $input_min $take

set results [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -max $output_max $results
set_output_delay {*}$outside -min $output_min $results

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
