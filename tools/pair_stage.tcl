# end-of-run checks of the router's run record for one stage of the trial, the hooks, then the stage itself
if {[info exists ::env(STAGE_CHECKS)] && $::env(STAGE_CHECKS) ne ""} {
  check_run $::env(STAGE_CHECKS)
}
source [file join [file dirname [info script]] pnr_hooks.tcl]
source [file join [file dirname [info script]] pair_hooks.tcl]
source $::env(STAGE_SCRIPT)
