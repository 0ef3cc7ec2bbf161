# The trial of the 1.2 GHz speed grade: the trial's functional constraints with the core clock at 833 ps.
set ::clk_period_ps 833
source [file join [file dirname [info script]] func.sdc]
