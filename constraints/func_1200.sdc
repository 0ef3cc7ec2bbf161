# The 1.2 GHz speed grade: release 1.2's functional constraints with the core clock at 833 ps. The port budgets,
# the ring clock and the uncertainty are the same in absolute terms; the crossing into the core and the reset
# keep their bound of one core period.
set ::clk_period_ps 833
source [file join [file dirname [info script]] func.sdc]
