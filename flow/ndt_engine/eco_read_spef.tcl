# CONSTRAINTS AFTER THE EXTRACTION
# The top's port delays count from the register nearest the registers' mean
# clock arrival (at_mean_arrival in the top's SDC), which the constraints
# choose when they are read. The partitions' ECO scripts read the
# constraints before the extraction, so the top's ECO chose that register
# from estimated arrivals. On revision B's ECO (run
# engine-revb-tree-tail-rebuild) the register so chosen sat 26.8 ps before
# the one chosen on the extraction: read in that order, the input path from
# map_first read +22.0 ps of setup and the map_data inputs -14.3 ps of hold,
# and read after the extraction -4.8 ps and +7.9 ps (sign-off: -7.6 ps and
# +3.7 ps), so the repair gave those inputs hold buffers that cost setup.
# Once the extraction has been read for the last corner, the constraints
# are read again.
set eco_spef_corners 0
rename read_spef eco_read_spef
proc read_spef { args } {
  eco_read_spef {*}$args
  incr ::eco_spef_corners
  if { $::eco_spef_corners == [llength $::env(CORNERS)] } {
    set ::clock_tree_built 1
    source $::env(PARTITION_SDC)
    set_propagated_clock [all_clocks]
    puts "eco: constraints read again after the extraction"
  }
}
