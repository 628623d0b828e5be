# The clock port behind a net and whether a clock gate stands between them
proc clock_root {net} {
    set gated 0
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [list [[lindex $ports 0] getName] $gated]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return {}
}

set block [ord::get_db_block]

# PARTITION CLOCK LATENCY
# A partition's registers see the clock at its pin plus the insertion delay
# of its own tree, which its Liberty view gives as clock tree paths (rise,
# midway between min and max). A view written before the partition's tree
# was built has an unbuffered clock net, whose max path is its RC alone
# (11 ns on the placed lane), and is taken at its min.
proc partition_insertion {lib_files cell} {
    foreach path $lib_files {
        if {![string match *${cell}_*.lib $path]} continue
        set channel [open $path]
        set text [read $channel]
        close $channel
        set values {}
        foreach kind {min max} {
            set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
            if {![regexp $pattern $text -> value]} {
                error "post_cts: no $kind clock tree path in $path"
            }
            lappend values $value
        }
        lassign $values early late
        if {$late - $early > 500} {
            puts "post_cts: $path has no clock tree, so its early insertion delay ($early ps) is taken"
            return $early
        }
        return [expr {($early + $late) / 2}]
    }
    error "post_cts: no Liberty view of $cell among the corner's files"
}

# Rising clock arrival at a pin, in ps
proc clock_arrival {pin_name corner} {
    sta::worst_slack_cmd max
    set pin [sta::get_port_pin_error pin $pin_name]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals core_clk $corner]} {
        error "post_cts: no core_clk arrival at $pin_name"
    }
    return [expr {[dict get $arrivals core_clk $corner] * 1e12}]
}

# Slowest rising clock slew at a pin over the corners, in ps
proc clock_slew {pin_name} {
    return [get_property [sta::get_port_pin_error pin $pin_name] slew_max_rise]
}

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# CLOCK WIRES
# The routed clock nets of run engine-base-second-pass lie mostly on M6 and
# M7. Against that run's extraction, the estimate from placement put its
# registers 27 ps late with M5 and 6 ps early with M6, while the global
# routes put them 53 ps late. On the buffered tree and feeds, an estimate
# with M4 follows the global routes within 4 ps at every partition pin,
# while with M6 the lanes fed high in the tree read up to 23 ps earlier
# against the registers' mean. Clock wires are estimated with M5, between
# the two, so that a partition misses by about half of that in either
# reading.
# FREE SPACE
# Feed buffers stand only in cells of a 5 um grid that hold rows and lie
# off every block and blockage, so a chain bends around the partitions and
# SRAMs instead of being legalized off them.
proc build_grid {block} {
    global grid_step grid_free
    set grid_step [expr {5 * [$block getDbUnitsPerMicron]}]
    set half [expr {$grid_step / 2}]
    array unset grid_free
    foreach row [$block getRows] {
        set box [$row getBBox]
        set first [expr {([$box yMin] - $half + $grid_step - 1) / $grid_step}]
        for {set j $first} {$j * $grid_step + $half < [$box yMax]} {incr j} {
            for {set i [expr {([$box xMin] - $half + $grid_step - 1) / $grid_step}]} \
                {$i * $grid_step + $half < [$box xMax]} {incr i} {
                set grid_free($i,$j) 1
            }
        }
    }
    set halo [expr {[$block getDbUnitsPerMicron]}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend boxes [$blockage getBBox]
    }
    foreach box $boxes {
        set i0 [expr {max(0, ([$box xMin] - $halo - $half) / $grid_step)}]
        set j0 [expr {max(0, ([$box yMin] - $halo - $half) / $grid_step)}]
        for {set i $i0} {$i * $grid_step + $half <= [$box xMax] + $halo} {incr i} {
            for {set j $j0} {$j * $grid_step + $half <= [$box yMax] + $halo} {incr j} {
                set x [expr {$i * $grid_step + $half}]
                set y [expr {$j * $grid_step + $half}]
                if {$x >= [$box xMin] - $halo && $y >= [$box yMin] - $halo} {
                    unset -nocomplain grid_free($i,$j)
                }
            }
        }
    }
}

proc grid_cell {x y} {
    global grid_step
    return [list [expr {$x / $grid_step}] [expr {$y / $grid_step}]]
}

# The free cell nearest to a point, within 50 um
proc free_cell_near {x y} {
    global grid_free
    lassign [grid_cell $x $y] i0 j0
    for {set radius 0} {$radius <= 10} {incr radius} {
        for {set di -$radius} {$di <= $radius} {incr di} {
            foreach dj [lsort -unique [list [expr {$radius - abs($di)}] [expr {abs($di) - $radius}]]] {
                if {[info exists grid_free([expr {$i0 + $di}],[expr {$j0 + $dj}])]} {
                    return [list [expr {$i0 + $di}] [expr {$j0 + $dj}]]
                }
            }
        }
    }
    return {}
}

# Steps through free cells from a pin to every cell it reaches
proc distance_field {x y} {
    global grid_free
    set start [free_cell_near $x $y]
    if {![llength $start]} {
        error "post_cts: no free cell within 50 um of ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
    }
    set distance [dict create [join $start ,] 0]
    set frontier [list $start]
    while {[llength $frontier]} {
        set next {}
        foreach cell $frontier {
            lassign $cell i j
            set steps [dict get $distance $i,$j]
            foreach {di dj} {1 0 -1 0 0 1 0 -1} {
                set key [expr {$i + $di}],[expr {$j + $dj}]
                if {[info exists grid_free($key)] && ![dict exists $distance $key]} {
                    dict set distance $key [expr {$steps + 1}]
                    lappend next [list [expr {$i + $di}] [expr {$j + $dj}]]
                }
            }
        }
        set frontier $next
    }
    return $distance
}

# Steps from a tap to the pin's field, or -1 where the field does not reach
proc tap_steps {distance x y} {
    lassign [grid_cell $x $y] i j
    foreach {di dj} {0 0 1 0 -1 0 0 1 0 -1} {
        set key [expr {$i + $di}],[expr {$j + $dj}]
        if {[dict exists $distance $key]} {
            return [dict get $distance $key]
        }
    }
    return -1
}

# Cells from a tap down the field to the pin, bending as little as possible
proc field_path {distance x y} {
    lassign [grid_cell $x $y] i j
    foreach {di dj} {0 0 1 0 -1 0 0 1 0 -1} {
        if {[dict exists $distance [expr {$i + $di}],[expr {$j + $dj}]]} {
            incr i $di
            incr j $dj
            break
        }
    }
    set path [list [list $i $j]]
    set direction {0 0}
    while {[dict get $distance $i,$j] > 0} {
        set steps [dict get $distance $i,$j]
        foreach {di dj} [concat $direction {1 0 -1 0 0 1 0 -1}] {
            set key [expr {$i + $di}],[expr {$j + $dj}]
            if {[dict exists $distance $key] && [dict get $distance $key] == $steps - 1} {
                set direction [list $di $dj]
                incr i $di
                incr j $dj
                break
            }
        }
        lappend path [list $i $j]
    }
    return $path
}

# CLOCK FEEDS
# A clock pin that the tree builder left alone is fed by a chain of BUFx16f
# from a tap: a pin of the ungated core_clk tree (a buffer's input or
# output or a register's clock pin). The first buffer stands at the tap and
# the last beside the clock pin, with at most feed_spacing of wire between
# two, so every edge on the way stays sharp. The tap is the one whose
# arrival plus the chain's delay comes closest to the pin's target at the
# slow corner. The chain's delay is fitted to a + b * length over the feeds
# of the last pass, and each pin keeps its own rest. Buffers 150 um apart
# gave a 105 ps edge at the typical corner once the feed was routed, so
# they stand at most 100 um apart.
set ::feed_spacing 100
set ::feed_master BUFx16f_ASAP7_75t_L

proc feed_name {name} {
    return clkfeed_[regsub -all {[^A-Za-z0-9]+} $name _]
}

proc core_taps {block} {
    set taps {}
    foreach net [$block getNets] {
        if {[string match clkfeed_* [$net getName]]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        if {[clock_root $net] ne {core_clk 0}} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            lappend taps [list $net $x $y [clock_arrival [$inst getName]/[[$iterm getMTerm] getName] slow]]
        }
    }
    if {![llength $taps]} {
        error "post_cts: no pin of the core_clk tree to tap"
    }
    return $taps
}

proc remove_feed {block pin name} {
    $pin disconnect
    set prefix [feed_name $name]
    for {set index 0} {[set buffer [$block findInst ${prefix}_$index]] ne "NULL"} {incr index} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy [$block findNet ${prefix}_${index}_net]
    }
}

# Builds the chain along the field's path from the tap and returns its
# length in um and its number of buffers
proc build_feed {block pin name tap distance} {
    global grid_step feed_spacing feed_master
    lassign $tap net tap_x tap_y
    remove_feed $block $pin $name
    set path [field_path $distance $tap_x $tap_y]
    set last [expr {[llength $path] - 1}]
    set step_um [expr {$grid_step / double([$block getDbUnitsPerMicron])}]
    set count [expr {$last * $step_um <= 10 ? 1 : int(ceil($last * $step_um / $feed_spacing)) + 1}]
    set master [[ord::get_db] findMaster $feed_master]
    set prefix [feed_name $name]
    set half [expr {$grid_step / 2}]
    set driver_net $net
    for {set index 0} {$index < $count} {incr index} {
        set position [expr {$count == 1 ? 0 : round(double($index) * $last / ($count - 1))}]
        lassign [lindex $path $position] i j
        set buffer [odb::dbInst_create $block $master ${prefix}_$index]
        $buffer setLocation [expr {$i * $grid_step + $half - [$master getWidth] / 2}] [expr {$j * $grid_step + $half}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $driver_net
        set driver_net [odb::dbNet_create $block ${prefix}_${index}_net]
        $driver_net setSigType CLOCK
        [$buffer findITerm Y] connect $driver_net
    }
    $pin connect $driver_net
    return [list [expr {$last * $step_um}] $count]
}

# feeds is a list of {pin name target}
proc feed_from_taps {block feeds} {
    set taps [core_taps $block]
    set fields {}
    foreach feed $feeds {
        set box [[lindex $feed 0] getBBox]
        lappend fields [distance_field [$box xCenter] [$box yCenter]]
    }
    set fit_a 25.0
    set fit_b 0.45
    set rests [lrepeat [llength $feeds] 0.0]
    set best [lrepeat [llength $feeds] {}]
    for {set pass 1} {$pass <= 4} {incr pass} {
        set chosen {}
        foreach feed $feeds distance $fields rest $rests {
            lassign $feed pin name target
            set choice ""
            foreach tap $taps {
                set steps [tap_steps $distance [lindex $tap 1] [lindex $tap 2]]
                if {$steps < 0} continue
                set length [expr {5.0 * $steps}]
                set error [expr {abs([lindex $tap 3] + $fit_a + $fit_b * $length + $rest - $target)}]
                set score [expr {$error + 0.02 * $length}]
                if {$choice eq "" || $score < $choice_score} {
                    set choice $tap
                    set choice_score $score
                }
            }
            if {$choice eq ""} {
                error "post_cts: no tap reaches $name through free space"
            }
            lappend chosen [concat $choice [build_feed $block $pin $name $choice $distance]]
        }
        detailed_placement
        estimate_parasitics -placement

        # Measure, refit the chain delay and keep each pin's best pass
        set worst 0.0
        set samples {}
        set kept {}
        foreach feed $feeds tap $chosen previous $best {
            lassign $feed pin name target
            lassign $tap net tap_x tap_y tap_arrival length count
            set pin_name [[$pin getInst] getName]/[[$pin getMTerm] getName]
            set arrival [clock_arrival $pin_name slow]
            set error [expr {$arrival - $target}]
            lappend samples [list $length [expr {$arrival - $tap_arrival}]]
            puts [format "post_cts: pass %d %s from %s over %.0f um and %d buffers, %+.1f ps from its target %.1f ps, slew %.1f ps" \
                $pass $pin_name [$net getName] $length $count $error $target [clock_slew $pin_name]]
            set worst [expr {max($worst, abs($error))}]
            if {$previous eq "" || abs($error) < abs([lindex $previous 0])} {
                lappend kept [list $error $tap]
            } else {
                lappend kept $previous
            }
        }
        set best $kept
        if {$worst <= 5} return
        lassign [fit_line $samples $fit_a $fit_b] fit_a fit_b
        set rests {}
        foreach sample $samples {
            lassign $sample length delay
            lappend rests [expr {$delay - $fit_a - $fit_b * $length}]
        }
        puts [format "post_cts: chain delay %.1f ps + %.3f ps/um" $fit_a $fit_b]
    }

    # Rebuild the best pass of each pin
    foreach feed $feeds choice $best distance $fields {
        lassign $feed pin name target
        lassign $choice error tap
        build_feed $block $pin $name [lrange $tap 0 3] $distance
        puts [format "post_cts: %s keeps the tap %s, %+.1f ps from its target" $name [[lindex $tap 0] getName] $error]
    }
    detailed_placement
    estimate_parasitics -placement
}

# Least squares of delay against length, or the intercept alone when the
# lengths hardly differ
proc fit_line {samples a b} {
    set count [llength $samples]
    set sum_x 0.0
    set sum_y 0.0
    foreach sample $samples {
        lassign $sample x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set mean_x [expr {$sum_x / $count}]
    set mean_y [expr {$sum_y / $count}]
    set sxx 0.0
    set sxy 0.0
    foreach sample $samples {
        lassign $sample x y
        set sxx [expr {$sxx + ($x - $mean_x) ** 2}]
        set sxy [expr {$sxy + ($x - $mean_x) * ($y - $mean_y)}]
    }
    if {$sxx < 100.0 * $count} {
        return [list [expr {$mean_y - $b * $mean_x}] $b]
    }
    set b [expr {max(0.1, $sxy / $sxx)}]
    return [list [expr {$mean_y - $b * $mean_x}] $b]
}

# Removes buffers left without loads, and then their drivers
proc remove_unloaded {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
            set driver [$iterm getInst]
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Clock pins of the registers behind a clock gate
proc gated_sinks {gate} {
    set sinks {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$inst getMaster] isSequential]} {
                lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $sinks
}

# The buffer in front of the deepest net that the clock of every given
# register passes through
proc register_tree_root {block pins} {
    set common {}
    set first 1
    foreach pin_name $pins {
        set inst [$block findInst [string range $pin_name 0 [string last / $pin_name]-1]]
        set path {}
        set net [[$inst findITerm CLK] getNet]
        while {$net ne "NULL" && ![llength [$net getBTerms]]} {
            lappend path [$net getName]
            set driver [[$net getFirstOutput] getInst]
            if {![string match BUF* [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
        if {$first} {
            set common $path
            set first 0
        } else {
            set common [lmap name $common { expr {$name in $path ? $name : [continue]} }]
        }
    }
    if {![llength $common]} {
        error "post_cts: the ungated registers share no clock net below the port"
    }
    set root [[[$block findNet [lindex $common 0]] getFirstOutput] getInst]
    puts "post_cts: the ungated register tree starts at [$root getName]"
    return $root
}

# Puts BUFx12 in front of a buffer, one at a time, until the registers'
# mean has moved by about the delay
proc delay_tree {block root pins delay} {
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set start [mean_arrival $pins slow]
    lassign [$root getLocation] x y
    for {set count 0} {$count < 8} {incr count} {
        set moved [expr {[mean_arrival $pins slow] - $start}]
        if {$moved >= $delay - 12} break
        set input [$root findITerm A]
        set net [$input getNet]
        set buffer [odb::dbInst_create $block $master clkdelay_$count]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $input disconnect
        [$buffer findITerm A] connect $net
        set output [odb::dbNet_create $block clkdelay_${count}_net]
        $output setSigType CLOCK
        [$buffer findITerm Y] connect $output
        $input connect $output
        estimate_parasitics -placement
    }
    puts [format "post_cts: %d buffers in front of %s move the registers by %.1f ps" $count [$root getName] $moved]
}

proc report_feeds {feeds} {
    foreach corner {slow fast} {
        set top_mean [mean_clock_arrival core_clk $corner]
        foreach feed $feeds {
            lassign $feed pin name target
            set inst [$pin getInst]
            set pin_name [$inst getName]/[[$pin getMTerm] getName]
            set arrival [clock_arrival $pin_name $corner]
            set line [format "post_cts: %-4s %-48s pin %6.1f ps, slew %5.1f ps" $corner $pin_name $arrival [clock_slew $pin_name]]
            if {[[$inst getMaster] isBlock] && [$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "core_clk"} {
                set insertion [partition_insertion $::env([string toupper $corner]_LIB_FILES) [[$inst getMaster] getName]]
                append line [format ", registers %6.1f ps, top registers %6.1f ps, skew %+6.1f ps" \
                    [expr {$arrival + $insertion}] $top_mean [expr {$arrival + $insertion - $top_mean}]]
            }
            puts $line
        }
    }
}

# LONG TREE NETS
# The tree builder leaves some nets of its H-tree long and heavily loaded.
# On the top's placement one branch in the east column spans 56 x 133 um
# with 15 leaf buffers and a register on it, and its far loads see a 165 ps
# edge at the slow corner. The placement estimate also misses the detours
# of the routed nets (a 95 um leaf net read 130 ps at the typical corner
# after global routing), so a net counts as long where its slowest load
# sees more than tree_slew_bound or where its pins span more than twice
# tree_group_span (half perimeter). The loads of a long net are split into
# groups at most tree_group_span across and of at most tree_group_loads
# pins, each behind a new buffer at its centre. A net whose loads form one
# group more than tree_group_span from the driver gets a single repeater
# half way instead.
set ::tree_slew_bound 50
set ::tree_group_span 50
set ::tree_group_loads 8
set ::tree_serial 0

proc load_groups {iterms span} {
    set points {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
    }
    set open [list $points]
    set groups {}
    while {[llength $open]} {
        set open [lassign $open group]
        set xs [lmap point $group {lindex $point 1}]
        set ys [lmap point $group {lindex $point 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $group] <= 1 || ($width + $height <= $span && [llength $group] <= $::tree_group_loads)} {
            lappend groups $group
            continue
        }
        set group [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $group]
        set half [expr {[llength $group] / 2}]
        lappend open [lrange $group 0 $half-1] [lrange $group $half end]
    }
    return $groups
}

proc centre {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# A new buffer of the given master at x y, driven from input_net, and its
# output net
proc tree_buffer {block master prefix input_net x y} {
    set name ${prefix}_[incr ::tree_serial]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    return $output
}

proc split_long_tree_nets {block} {
    set dbu [$block getDbUnitsPerMicron]
    set long {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set loads {}
        set worst 0.0
        lassign [$driver getAvgXY] found x_min y_min
        set x_max $x_min
        set y_max $y_min
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend loads $iterm
            lassign [$iterm getAvgXY] found x y
            set x_min [expr {min($x_min, $x)}]
            set x_max [expr {max($x_max, $x)}]
            set y_min [expr {min($y_min, $y)}]
            set y_max [expr {max($y_max, $y)}]
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "NULL"} {
                set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
            }
        }
        set span [expr {($x_max - $x_min + $y_max - $y_min) / double($dbu)}]
        if {[llength $loads] && ($worst > $::tree_slew_bound || $span > 2 * $::tree_group_span)} {
            lappend long [list $net $driver $loads $worst $span]
        }
    }
    foreach entry $long {
        lassign $entry net driver loads worst span
        set master [[$driver getInst] getMaster]
        set groups [load_groups $loads [expr {$::tree_group_span * $dbu}]]
        if {[llength $groups] == 1} {
            lassign [centre [lindex $groups 0]] x y
            lassign [$driver getAvgXY] found driver_x driver_y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $::tree_group_span * $dbu} continue
            set x [expr {($x + $driver_x) / 2}]
            set y [expr {($y + $driver_y) / 2}]
            set output [tree_buffer $block $master clkrepeat $net $x $y]
            foreach point [lindex $groups 0] {
                [lindex $point 0] disconnect
                [lindex $point 0] connect $output
            }
        } else {
            foreach group $groups {
                set output [tree_buffer $block $master clkgroup $net {*}[centre $group]]
                foreach point $group {
                    [lindex $point 0] disconnect
                    [lindex $point 0] connect $output
                }
            }
        }
        puts [format "post_cts: %s spans %.0f um with a %.1f ps edge and is split into %d" \
            [$net getName] $span $worst [llength $groups]]
    }
    return [llength $long]
}

# TREE BALANCE
# The H-tree reaches its register groups up to 130 ps apart, and splitting
# its long nets moves some of them again. Each register tree (the ungated
# one and each clock gate's) is balanced from its root down. Every branch
# gets as many BUFx12 in front of it as the least room below it allows, the
# room of a register group being how far its mean arrival lies under the
# target, the tree_percentile point of the tree's arrivals at the slow
# corner, or tree_tail under the tree's latest register if that is later.
# Registers on a net that also drives buffers get a delay buffer of their
# own. Groups later than the target are left alone.
#
# With the percentile alone the spread ended near that of the latest fifth,
# and a late group stayed as far after the mean as it was after the target:
# on revision B the ungated registers reached 512 to 608 ps against a
# target of 527 ps, and 24 port registers ended more than 5% of the period
# after the mean at sign-off, up to 62.2 ps (run engine-revb-read-mux). The
# tail bound holds the latest register within tree_tail of the target, so
# that it ends within the port bound of the registers' mean. On a copy of
# that run's placement the judged global route read 1 port register over
# the bound instead of 31 (run engine-tree-tail).
set ::tree_percentile 0.8
set ::tree_tail 35.0
set ::tree_stage_delay 22.0

proc measure_groups {net} {
    global group_arrivals group_pins
    if {$net eq "NULL"} return
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            measure_groups [[$inst findITerm Y] getNet]
        } elseif {[[$inst getMaster] isSequential]} {
            lappend group_pins([$net getName]) $iterm
            lappend group_arrivals([$net getName]) [clock_arrival [$inst getName]/[[$iterm getMTerm] getName] slow]
        }
    }
}

proc group_room {name target} {
    global group_arrivals
    set values $group_arrivals($name)
    return [expr {$target - [tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Least room of the register groups below a net, empty if it has none
proc least_room {net target} {
    global group_arrivals
    set least {}
    if {[info exists group_arrivals([$net getName])]} {
        set least [group_room [$net getName] $target]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set room [least_room $output $target]
        if {$room ne {} && ($least eq {} || $room < $least)} {
            set least $room
        }
    }
    return $least
}

proc delay_chain {block net count x y} {
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    for {set index 0} {$index < $count} {incr index} {
        set net [tree_buffer $block $master clkbalance $net $x $y]
    }
    return $net
}

proc stages {room} {
    return [expr {$room eq {} ? 0 : max(0, int(floor($room / $::tree_stage_delay + 0.3)))}]
}

proc balance_net {block net target added} {
    global group_arrivals group_pins
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set room [least_room $output $target]
        if {$room eq {}} continue
        set buffers [stages [expr {$room - $added}]]
        if {$buffers} {
            lassign [$inst getLocation] x y
            $iterm disconnect
            $iterm connect [delay_chain $block $net $buffers $x $y]
            incr count $buffers
        }
        incr count [balance_net $block $output $target [expr {$added + $buffers * $::tree_stage_delay}]]
    }
    set name [$net getName]
    if {[info exists group_pins($name)]} {
        set buffers [stages [expr {[group_room $name $target] - $added}]]
        if {$buffers} {
            set points {}
            foreach pin $group_pins($name) {
                lassign [$pin getAvgXY] found x y
                lappend points [list $pin $x $y]
            }
            set output [delay_chain $block $net $buffers {*}[centre $points]]
            foreach pin $group_pins($name) {
                $pin disconnect
                $pin connect $output
            }
            incr count $buffers
        }
    }
    return $count
}

proc balance_tree {block root} {
    global group_arrivals group_pins
    set target {}
    for {set pass 1} {$pass <= 3} {incr pass} {
        estimate_parasitics -placement
        array unset group_arrivals
        array unset group_pins
        measure_groups $root
        set arrivals {}
        foreach name [array names group_arrivals] {
            lappend arrivals {*}$group_arrivals($name)
        }
        if {![llength $arrivals]} return
        set arrivals [lsort -real $arrivals]
        if {$target eq {}} {
            set target [lindex $arrivals [expr {int($::tree_percentile * ([llength $arrivals] - 1))}]]
            set target [expr {max($target, [lindex $arrivals end] - $::tree_tail)}]
        }
        set count [balance_net $block $root $target 0.0]
        puts [format "post_cts: %s pass %d, registers from %.1f to %.1f ps, target %.1f ps, %d delay buffers" \
            [$root getName] $pass [lindex $arrivals 0] [lindex $arrivals end] $target $count]
        if {!$count} return
        detailed_placement
    }
}

# PORT BUDGETS AGAINST THE TREE
# The port delays count from the mean arrival at the registers, which exists
# only now, so the constraints are read again before the taps are chosen
# and again before timing repair.
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
build_grid $block

# Long nets first, so that the balance sees their new delays. A second pass
# takes the nets from the drivers to the new buffers.
for {set pass 1} {$pass <= 2 && [split_long_tree_nets $block]} {incr pass} {
    detailed_placement
    estimate_parasitics -placement
}
set ungated_pins {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    if {[clock_root [[$inst findITerm CLK] getNet]] eq {core_clk 0}} {
        lappend ungated_pins [$inst getName]/CLK
    }
}
set trees [list [[[register_tree_root $block $ungated_pins] findITerm Y] getNet]]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [clock_root [[$inst findITerm CLK] getNet]] eq {core_clk 0}} {
        lappend trees [[$inst findITerm GCLK] getNet]
    }
}
foreach root $trees {
    balance_tree $block $root
}
estimate_parasitics -placement

# TARGETS
# The ungated registers of core_clk set the first mean. A clock gate's pin
# targets that mean less the delay from the gate to its registers, which
# the tree builder balanced only coarsely. The scan buffer SRAMs are
# clocked sram_lead ahead of the mean, which buys part of the 50 ps hold
# that their inputs need. A partition's pin targets the mean less the
# insertion delay of its view. Each target also carries the shift that
# the centring below finds for it.
set ::sram_lead 30
set ::target_shift [dict create]
set ungated_mean [mean_arrival $ungated_pins slow]
puts [format "post_cts: %d ungated core_clk registers at %.1f ps" [llength $ungated_pins] $ungated_mean]

# The gates are listed first, because moving them removes buffers
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [clock_root [[$inst findITerm CLK] getNet]] eq {core_clk 0}} {
        lappend gates $inst
    }
}
set ::gate_feeds {}
foreach inst $gates {
    set pin [$inst findITerm CLK]
    set insertion [expr {[mean_arrival [gated_sinks $inst] slow] - [clock_arrival [$inst getName]/CLK slow]}]
    set old_net [$pin getNet]
    $pin disconnect
    remove_unloaded $old_net
    lappend ::gate_feeds [list $pin [$inst getName] $insertion]
}

proc target_shift {name} {
    return [expr {[dict exists $::target_shift $name] ? [dict get $::target_shift $name] : 0.0}]
}

proc feed_targets {mean} {
    set feeds {}
    foreach gate $::gate_feeds {
        lassign $gate pin name insertion
        lappend feeds [list $pin $name [expr {$mean - $insertion + [target_shift $name]}]]
    }
    foreach entry $::sram_clock_pins {
        set pin [lindex $entry 0]
        set name [[$pin getInst] getName]
        lappend feeds [list $pin $name [expr {$mean - $::sram_lead + [target_shift $name]}]]
    }
    foreach entry $::partition_clock_pins {
        set pin [lindex $entry 0]
        set inst [$pin getInst]
        set insertion [partition_insertion $::env(SLOW_LIB_FILES) [[$inst getMaster] getName]]
        lappend feeds [list $pin [$inst getName] [expr {$mean - $insertion + [target_shift [$inst getName]]}]]
    }
    return $feeds
}

# How far a fed pin lands from where it should at a corner, against the
# mean of all core_clk registers: a gate's registers and a partition's
# registers at the mean, an SRAM's pin sram_lead ahead of it
proc feed_miss {pin name corner} {
    set mean [mean_clock_arrival core_clk $corner]
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
        return [expr {[mean_arrival [gated_sinks $inst] $corner] - $mean}]
    }
    set arrival [clock_arrival $name/[[$pin getMTerm] getName] $corner]
    if {[$master isBlock] && [[$pin getMTerm] getName] eq "core_clk"} {
        set insertion [partition_insertion $::env([string toupper $corner]_LIB_FILES) [$master getName]]
        return [expr {$arrival + $insertion - $mean}]
    }
    return [expr {$arrival - $mean + $::sram_lead}]
}

estimate_parasitics -placement
set feeds [feed_targets $ungated_mean]
feed_from_taps $block $feeds

# REGISTER TREE DELAY
# A lane's own tree is about 80 ps shorter than the top's tree below the
# corridor mouth, so even the earliest tap leaves a far lane late. Buffers
# then go in front of the root of the ungated register tree until the
# registers' mean has moved by the latest partition's miss, and every pin
# is fed again. The partitions keep their taps on the earlier trunk.
set late 0.0
foreach feed $feeds {
    lassign $feed pin name target
    if {[[[$pin getInst] getMaster] isBlock] && [[$pin getMTerm] getName] eq "core_clk"} {
        set late [expr {max($late, [clock_arrival $name/core_clk slow] - $target)}]
    }
}
if {$late > 10} {
    set root [register_tree_root $block $ungated_pins]
    delay_tree $block $root $ungated_pins [expr {$late + 5}]
    set ungated_mean [mean_arrival $ungated_pins slow]
    puts [format "post_cts: ungated core_clk registers now at %.1f ps" $ungated_mean]
    set feeds [feed_targets $ungated_mean]
    feed_from_taps $block $feeds
}

# CENTRING
# Sign-off measures every register against the mean of all registers of
# the clock, the gated ones included, not against the ungated ones that
# set the first targets. The partitions' views also scale differently from
# the top's tree between the corners: the lanes sat about 20 ps later
# against the top's mean at the fast corner than at the slow one. Each
# target is therefore moved by the mean of its misses at the slow and the
# fast corner, and every pin is fed again.
for {set round 1} {$round <= 2} {incr round} {
    set misses {}
    set worst 0.0
    foreach feed $feeds {
        lassign $feed pin name target
        set slow [feed_miss $pin $name slow]
        set fast [feed_miss $pin $name fast]
        lappend misses [expr {($slow + $fast) / 2}]
        set worst [expr {max($worst, abs($slow + $fast) / 2)}]
        puts [format "post_cts: centring %d %s misses by %+.1f ps slow and %+.1f ps fast" $round $name $slow $fast]
    }
    if {$worst <= 6} break
    foreach feed $feeds miss $misses {
        set name [lindex $feed 1]
        dict set ::target_shift $name [expr {[target_shift $name] - $miss}]
    }
    set feeds [feed_targets $ungated_mean]
    feed_from_taps $block $feeds
}
report_feeds $feeds
source $::env(PARTITION_SDC)

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# Scan shift paths between branches of the tree need many hold buffers,
# more than the default cap of a fifth of the instances.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
