source /opt/signoff/sdc.tcl

# MODE
# The flow runs without SIGNOFF_MODE and leaves scan_en and test_mode free,
# so that shift paths are timed, and get hold repair, at the functional clock.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "ndt_lane.sdc: unknown mode $mode"
}

# CORE CLOCK
set period [expr {$mode eq "shift" ? 10000 : 941}]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# The SRAM macros have only a typical view, so their own delays carry twice
# the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# TEST CONTROLS
if {$mode eq "func"} {
    # Functional mode: scan muxes select data
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: clock gates follow their enables
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: every clock gate is held open
    set_case_analysis 1 [get_ports test_mode]
} else {
    # The test controls change only with the clocks stopped or at the shift
    # rate, so the flow bounds their paths to one shift period and drops
    # hold, which has no meaning for a static input. Shift paths from scan
    # flop to scan flop stay timed at the functional period.
    set_max_delay -ignore_clock_latency 10000 -from [get_ports {scan_en test_mode}]
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# FANOUT
# Placement repair buffers for slew on placement estimates, and early in
# global placement it hung 68 loads spread over 25 um on one BUFx10, which
# read 340 ps after routing. The bound makes repair split such nets while
# they are short. It holds for every net in every mode, so it stays above
# the clock tree's leaves, which carry at most 23 sinks.
set_max_fanout 32 [current_design]

# PARTITION BOUNDARY
# Every port is registered on both sides. The top's register, wire and
# repeaters may take half the period of each boundary path, so this level
# gets the other half less the uncertainty. The top's share is never below
# zero, so the minimum delays are zero and the hold margin stays here.
set outside [at_mean_arrival core_clk]
set top_share [expr {round(0.5 * $period)}]

proc port_budget {outside delay inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# pair bus from the corridor register
port_budget $outside $top_share \
    [get_ports {req_valid req_data[*]}] \
    [get_ports req_credit]

# iteration control and sums to the reduction
port_budget $outside $top_share \
    [get_ports {lane_start sum_read}] \
    [get_ports {lane_idle sum_valid sum_data[*]}]

# synchronous reset from the top's synchronizer
port_budget $outside $top_share [get_ports rst_n] {}

# scan chains and test controls
port_budget $outside $top_share \
    [get_ports {scan_en test_mode scan_in[*]}] \
    [get_ports {scan_out[*]}]
