# ----------------------------------------------------------------------------
# check.tcl    Constraint check of a placed top
# ----------------------------------------------------------------------------

source flow/fulmar_dpd/session.tcl

set check_mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "rate_a"}]
set lane_mode   $check_mode
set constraints flow/fulmar_dpd/$check_mode.sdc
load_top_database $::env(LAYOUT)
read_sdc_strict $constraints

# Test cases add their own constraints after the mode's
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc_strict $::env(EXTRA_SDC)
}

check_constrained [expr {$check_mode eq "shift"}]
