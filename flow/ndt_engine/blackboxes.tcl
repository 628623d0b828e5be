# PARTITION INSTANCES
# The black-box lanes keep the parameter values that elaboration gave them,
# which the netlist reader of the placer cannot parse. The lane is
# instantiated without an override, so the values are dropped here.
foreach partition {ndt_lane ndt_frontend} {
    set dump [tee -q -s result.string dump t:$partition]
    foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
        setparam -unset $name t:$partition
    }
}
