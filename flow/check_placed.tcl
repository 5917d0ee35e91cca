source $::env(TXBF_ROOT)/flow/setup.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TXBF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set mode $::env(TXBF_MODE)

# CONSTRAINTS
# The flow times scan enable as a free input. These checks take the sign-off view, with scan enable held.
unset -nocomplain ::env(TXBF_SCAN_FREE)
sta::redirect_string_begin
read_sdc $::env(TXBF_SDC_[string toupper $mode])
set messages [sta::redirect_string_end]
puts $messages
set unmatched [regexp -all -inline -line {^.*(?:not found|ERROR).*$} $messages]
verdict sdc_names [expr {![llength $unmatched]}] "txbf_$mode.sdc: [llength $unmatched] names that match nothing [lrange $unmatched 0 3]"
estimate_parasitics -placement

# The synchronizer inputs are bounded by set_max_delay alone, which check_setup does not count as a constraint.
# In shift mode scan_en = 1 leaves every D pin unchecked, and OpenSTA passes no edge through a clock gate
# whose SE is held high. Sign-off's early run judges that mode, so here it is only counted.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
set open {}
foreach line [split $report \n] {
  set line [string trim $line]
  if {$line eq "" || [string match Warning* $line]} {
    continue
  }
  if {$mode eq "func"} {
    set pin [get_pins -quiet $line]
    if {$pin ne "" && [llength [find_timing_paths -from [get_ports {core_rst_n axi_rst_n}] -to $pin]]} {
      continue
    }
  }
  lappend open $line
}
if {$mode eq "func"} {
  verdict constrained [expr {![llength $open]}] "check_setup in $mode mode: [llength $open] open items other than bounded reset inputs [lrange $open 0 8]"
} else {
  puts "NOTE constrained: check_setup in $mode mode lists [llength $open] open items, left to signoff --early"
}

# Only the two asynchronous resets may lack an input delay.
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set report [sta::redirect_string_end]
set ports {}
foreach line [split $report \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match *input* $line] && $line ni {core_rst_n axi_rst_n}} {
    lappend ports $line
  }
}
verdict input_delays [expr {![llength $ports]}] "inputs without a delay other than the resets: [llength $ports] $ports"

# MACROS
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [txbf_macros] {
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  verdict macro_legal [expr {$inside && $on_grid && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
    "$name [$inst getPlacementStatus], inside the core $inside, on the $grid dbu grid $on_grid"
  foreach other $boxes {
    lassign $other other_name other_box
    set overlap [expr {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]}]
    if {$overlap} {
      verdict macro_overlap 0 "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}
verdict macro_count [expr {[llength $boxes] == 8}] "[llength $boxes] fakeram_256x128 placed"

# SUPPLY
# Buffers from timing-driven placement join the supply nets only through the stored connection rules.
global_connect
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {![llength $floating]}] "[llength $floating] supply pins off their net [lrange $floating 0 5]"
# Cells are not yet on their rows after global placement, so only the grid and the macros are traced.
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net -floorplanning} message]
  verdict power_grid [expr {!$failed}] "check_power_grid -net $net [expr {$failed ? $message : "clean"}]"
}

# PLACED TIMING
foreach clock {core_clk axi_clk} {
  set paths [find_timing_paths -path_group $clock -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "TIMING $mode $clock setup: no path"
    continue
  }
  set path [lindex $paths 0]
  puts [format "TIMING %s %s setup WNS %.1f ps at %s" $mode $clock [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}
puts "TIMING $mode total setup TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"

txbf_finish "placed check ($mode)"
