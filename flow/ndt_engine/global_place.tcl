# GLOBAL PLACEMENT HOOK
# The top's scan stitching, then the read mux's last gates, locked by
# read_mux.tcl for the global placements, are freed for sizing and detailed
# placement.
source [file join [file dirname [info script]] scan_stitch.tcl]

set freed 0
set frontend [[ord::get_db_block] findInst u_frontend]
foreach iterm [$frontend getITerms] {
    if {![string match {sbuf_rd_data*} [[$iterm getMTerm] getName]]} {
        continue
    }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [[$other getInst] getPlacementStatus] eq "LOCKED"} {
            [$other getInst] setPlacementStatus PLACED
            incr freed
        }
    }
}
if {$freed != 256} {
    error "global_place.tcl: $freed read mux gates freed, expected 256"
}
puts "read mux: $freed gates freed"
