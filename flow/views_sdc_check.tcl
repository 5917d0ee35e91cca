# HAND-OFF FILES ALONE
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(VIEW_DIR)/txbf.v
link_design txbf
read_spef $::env(VIEW_DIR)/txbf_ss.spef
set mode $::env(VIEW_MODE)
read_sdc $::env(VIEW_DIR)/txbf_$mode.sdc

# SLACK AGAINST THE SIGN-OFF CONSTRAINTS
set file [open $::env(VIEW_WORK)/slack_$mode.tsv]
set expected [dict create]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] corner side value
  dict set expected $corner $side $value
}
close $file

set status 0
foreach side {max min} {
  set seen [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  set wanted [dict get $expected ss $side]
  if {abs($seen - $wanted) > 0.05} {
    puts "FAIL views: txbf_$mode.sdc gives $side slack $seen ps at SS, the sign-off constraints $wanted ps"
    set status 1
  } else {
    puts "views: txbf_$mode.sdc read alone, $side slack $seen ps at SS as with the sign-off constraints"
  }
}
exit $status
