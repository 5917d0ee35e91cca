source $::env(TXBF_ROOT)/flow/setup.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TXBF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
unset -nocomplain ::env(TXBF_SCAN_FREE)
set mode [expr {[info exists ::env(TXBF_MODE)] ? $::env(TXBF_MODE) : "func"}]
# A database with a clock tree is timed with propagated clocks, and its ports from the mean clock arrival.
if {[info exists ::env(TXBF_TREE)] && $::env(TXBF_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(TXBF_SDC_[string toupper $mode])

# PARASITICS
# A routed database is read with the SPEF that TXBF_SPEF names, a globally routed one with estimates from its
# routes, and an earlier one with placement estimates.
if {[info exists ::env(TXBF_SPEF)] && $::env(TXBF_SPEF) ne ""} {
  read_spef $::env(TXBF_SPEF)
} elseif {[info exists ::env(TXBF_ESTIMATE)] && $::env(TXBF_ESTIMATE) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# WORST PATH OF EACH CLOCK
# A later search frees the path ends of an earlier one, so these come before the endpoint list.
foreach group {core_clk axi_clk} {
  set worst_path [find_timing_paths -path_delay max -group_path_count 1 -path_group $group]
  if {[llength $worst_path]} {
    puts [format "%s %s worst setup slack %.1f" $mode $group [expr {[$worst_path slack] * 1e12}]]
  }
}

# ENDPOINTS BY UNIT AND REGISTER
# TXBF_SLACK_MAX, in ps, widens the list to endpoints under that slack.
set slack_max [expr {[info exists ::env(TXBF_SLACK_MAX)] ? $::env(TXBF_SLACK_MAX) : 0}]
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
puts "$mode endpoints under $slack_max ps: [llength $paths]"
array set worst {}
array set count {}
array set total {}
foreach p $paths {
  set pin [get_full_name [$p pin]]
  set slack [expr {[$p slack] * 1e12}]
  set unit [lindex [split $pin /] 0]
  if {[string match u_* $unit]} {
    set rest [lindex [split $pin /] 1]
    regsub -all {\[[0-9]+\]} $rest {} rest
    regsub {\$.*$} $rest {} rest
    set unit "$unit/$rest"
  }
  if {![info exists worst($unit)] || $slack < $worst($unit)} { set worst($unit) $slack }
  incr count($unit)
  set total($unit) [expr {[info exists total($unit)] ? $total($unit) + $slack : $slack}]
}
foreach unit [lsort [array names worst]] {
  puts [format "%-50s %6d endpoints  worst %8.1f  tns %10.1f" $unit $count($unit) $worst($unit) $total($unit)]
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
