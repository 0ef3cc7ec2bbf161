# end-of-run checks of the router's run record for one stage, then the stage itself
if {[info exists ::env(STAGE_CHECKS)] && $::env(STAGE_CHECKS) ne ""} {
  check_run $::env(STAGE_CHECKS)
}
source $::env(STAGE_SCRIPT)
