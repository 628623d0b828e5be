set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK GATES
# The RTL names the RVT clock-gate cell, which is swapped for its LVT twin
# as in the partitions.
set gates 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {^(ICG.*_ASAP7_75t_)R$} $name {\1L} lvt_name]} {
        $inst swapMaster [$db findMaster $lvt_name]
        incr gates
    }
}
puts "scan_replace: $gates clock gates moved to LVT"

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and flavour, under the same
# name, with SE on scan_en. The partitions and the scan buffer are left
# alone. The flops of the reset synchronizers and the ready registers of the
# two stream buffers have an asynchronous reset, for which the kit has no
# scan flop, so they stay off the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {![regsub {^DFFHQN} $name SDFH scan_name]} {
        if {[string match DFFASRHQN* $name]} {
            lappend kept [$inst getName]
        } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
            error "scan_replace: [$inst getName] is a $name, which has no scan twin"
        }
        continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan_replace: no $scan_name for [$inst getName]"
    }
    set inst_name [$inst getName]
    set scan [odb::dbInst_create $block $scan_master "${inst_name}__scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $inst_name
    incr flops
}
foreach name $kept {
    if {![string match u_*_reset_sync/* $name] && ![string match u_*_buffer/in_ready* $name]} {
        error "scan_replace: $name has an asynchronous reset but is no reset synchronizer or stream ready"
    }
}
puts "scan_replace: $flops flops replaced by scan flops, [llength $kept] flops with an asynchronous reset kept"
