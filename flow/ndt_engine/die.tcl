source $::env(TOP_PLAN)

set ::env(DIE_AREA) [join $plan_die]
set ::env(CORE_AREA) [join $plan_core]
