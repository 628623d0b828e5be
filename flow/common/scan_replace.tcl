set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK GATES
# The RTL names the RVT clock-gate cell. Its LVT twin has the same footprint
# and pins, and keeps the clock path in the flavour of the clock buffers.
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
# name, with SE on scan_en. SI stays open until the chains are stitched by
# location after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regsub {^DFFHQN} $name SDFH scan_name]} {
        if {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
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
puts "scan_replace: $flops flops replaced by scan flops"
