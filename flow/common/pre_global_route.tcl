# SCAN LINKS WITHIN A CLOCK LEAF
# The tree's hook repaired these links to SCAN_HOLD_MARGIN. The repair after
# global routing holds every path to HOLD_SLACK_MARGIN, so the links are
# taken out of its hold check, and put back once it is done.
set block [ord::get_db_block]
set ::leaf_links {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set driver [[[$inst findITerm SI] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set launch_clock [[$driver getInst] findITerm CLK]
    if {$launch_clock eq "NULL" || [$launch_clock getNet] ne [[$inst findITerm CLK] getNet]} continue
    lappend ::leaf_links [sta::find_pin "[$inst getName]/SI"]
}
puts "pre_global_route: [llength $::leaf_links] scan links within a clock leaf"
set_false_path -hold -to $::leaf_links
