# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD-CELL GRID
# Rails on M1 and M2 follow the rows and straps on M5 and M6 cross them. The
# M6 straps are the partition's supply pins, which the top joins from above.
# Most of the static drop lies in the rails and in the via stacks from M2 up
# to M5, and rows that end at an SRAM channel can start almost one M5 pitch
# from the nearest stack. The M5 straps over the logic are therefore twice as
# dense as those on M6 and over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# M5 straps cross every SRAM and land on its M4 supply bars.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
if {[llength $sram_masters]} {
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
        -halo {0.5 0.5 0.5 0.5}
    add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_connect -grid sram -layers {M4 M5}
    add_pdn_connect -grid sram -layers {M5 M6}
}
