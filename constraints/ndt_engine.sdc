source /opt/signoff/sdc.tcl

# MODE
# The flow runs without SIGNOFF_MODE and times the functional clocks with
# scan_en and test_mode left free, so that shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "ndt_engine.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
    set core_period 10000
    set fabric_period 10000
} else {
    set core_period 941
    set fabric_period 2500
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The scan buffer macros have only a typical view, so they carry twice the
# derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

# TEST CONTROLS
if {$mode eq "func"} {
    # Functional mode: scan muxes select data and clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: reset synchronizers and clock gates are in use
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: clock gates open and reset synchronizers bypassed
    set_case_analysis 1 [get_ports test_mode]
} else {
    # The test controls change only with the clocks stopped or at the shift
    # rate, so the flow bounds them to one shift period and drops hold,
    # which has no meaning for a static input.
    set_max_delay -ignore_clock_latency 10000 -from [get_ports {scan_en test_mode}]
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# FANOUT
# Without a bound, repair left 143 nets with more than 32 loads, among them
# the map buffer's entry-mux selects (56 loads on one BUFx5), which read up
# to 403 ps of slew after routing (run engine-closure-route). The bound
# makes repair split such nets while they are short, as in the lane. No
# clock net of that run had more than 32 loads.
set_max_fanout 32 [current_design]

proc port_budget {outside delay inputs outputs} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# CORE CLOCK INTERFACES
set core_outside [at_mean_arrival core_clk]

# scan stream from the voxelizer, east edge
port_budget $core_outside 380 \
    [get_ports {vox_valid vox_first vox_last vox_data[*]}] \
    [get_ports vox_ready]

# map refill stream from the DMA, south edge
port_budget $core_outside 515 \
    [get_ports {map_valid map_first map_last map_data[*]}] \
    [get_ports map_ready]

# result stream, north edge
port_budget $core_outside 425 \
    [get_ports res_ready] \
    [get_ports {res_valid res_first res_last res_data[*]}]

# FABRIC CLOCK INTERFACES
set fabric_outside [at_mean_arrival fabric_clk]

# AHB-Lite slave and interrupt, south edge
port_budget $fabric_outside 1250 \
    [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}] \
    [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]

# SCAN CHAINS
# Chains 0 to 23 shift on core_clk and chain 24 on fabric_clk. Each side of
# a chain gets 30% of the shift period outside the block. In the functional
# clocks the scan ports carry nothing, and they keep 10% of the period so
# that chains crossing the die from the front end are not held to a budget
# that no shift needs.
set scan_share [expr {$mode eq "shift" ? 0.3 : 0.1}]
set fabric_chain 24
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
port_budget $core_outside [expr {round($scan_share * $core_period)}] \
    [get_ports $core_scan_in] \
    [get_ports $core_scan_out]
port_budget $fabric_outside [expr {round($scan_share * $fabric_period)}] \
    [get_ports "scan_in\[$fabric_chain\]"] \
    [get_ports "scan_out\[$fabric_chain\]"]

# CLOCK DOMAIN CROSSINGS
# Every path between the domains ends on the first stage of a synchronizer
# or on a register whose enable follows from one, so only its delay is
# bounded, to one period of the capturing clock, which keeps the bits of a
# crossing word within one capture edge of each other. Hold between
# unrelated clocks has no meaning.
set_max_delay -ignore_clock_latency $fabric_period -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# RESETS
# The reset pins are asynchronous. In func they reach only the reset
# synchronizers, and in shift test_mode hands them to every register of
# their domain, so each is bounded to one period of its own clock, and hold
# is dropped because the pin has no clock.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $fabric_period -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]
