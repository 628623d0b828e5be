source $::env(TOP_PLAN)

# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps as in the partitions, then an M7 layer to reach
# their M6 pins and the M8/M9 mesh under the bumps.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

set m7_width [dict get $plan_m7 width]
set m7_pitch [dict get $plan_m7 pitch]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -pitch $m7_pitch -offset 1.0

set m8_width [dict get $plan_m8 width]
set m8_pitch [dict get $plan_m8 pitch]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
    -pitch $m8_pitch -offset 1.0

# M9 straps lie under the bump feed points of the plan. pdngen counts the
# offset from the core edge to the centre of the first (VDD) strap.
set m9_width [dict get $plan_m9 width]
set m9_pitch [dict get $plan_m9 pitch]
set m9_offset [expr {fmod([dict get $plan_m9 VDD] - [lindex $plan_core 0] + $m9_pitch, $m9_pitch)}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset $m9_offset -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Wider cut pitches than pdngen's own, which break the V6 and V8 spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their supply pins are M6 straps, joined from the M7 straps above them.
define_pdn_grid -name partitions -macro -cells {ndt_lane ndt_frontend} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SCAN BUFFER
define_pdn_grid -name scan_buffer -macro -cells fakeram7_256x256 -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid scan_buffer -layers {M4 M5}
