source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(TXBF_ROOT)/flow/setup.tcl
source $::env(TXBF_ROOT)/flow/clock_network.tcl
set block [ord::get_db_block]

# NAMES
# Verilog keeps nets and instances in one name space. The root buffers of the axi_clk tree share their names
# with nets, which stops every netlist reader, so those instances are renamed.
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_buffer"
    incr renamed
  }
}
puts "eco: $renamed instances renamed apart from nets"

puts "eco: [txbf_lvt_clock_network {core_clk axi_clk}] clock network cells swapped to LVT"

# The fillers leave before the parasitics are read, since an edit after that leaves them out of date.
remove_fillers

# SIGN-OFF VIEW
# The constraints are read as sign-off reads them, with scan enable held low, on the extracted parasitics at both
# corners. The flow's make sets TXBF_SCAN_FREE for every step, which leaves scan enable free, so it is dropped first.
unset -nocomplain ::env(TXBF_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(TXBF_SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(TXBF_SPEF_SLOW)
read_spef -corner fast $::env(TXBF_SPEF_FAST)
puts "eco: before the round"
foreach corner {slow fast} label {SS FF} {
  puts [format "eco: before the round, %s setup %.1f ps, hold %.1f ps" $label \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# CELLS BEFORE THE ROUND
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR ROUND
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

# PORT BUFFERS
# The scan inputs were stitched after the flow buffered the ports, so an input whose net reaches a cell other
# than a buffer gets one now.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -location [list [txbf_um $x] [txbf_um $y]] \
      -buffer_name [$bterm getName]_input -net_name [$bterm getName]_buffered
    puts "eco: buffer added at input [$bterm getName]"
  }
}

# CLOCK LEAVES
# The round splits no clock leaf. In r11 it split two leaves whose registers stood up to 91 um from their drivers,
# which rebuilt two clock branch nets that span the block, and the router left 180 violations in every pass. Far
# registers are split off in the tree step, before routing.

repair_design -slew_margin 5 -cap_margin 5
# Pin swaps, cloning and buffer removal would move loads off a net whose driver stays, and leave its old wire
# behind, so only resizing and new buffers are allowed.
repair_timing -setup_margin $::env(TXBF_ECO_SETUP_MARGIN) -hold_margin $::env(TXBF_ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal

# Only new and resized cells move in legalization.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] new or resized cells"

# Global routing gives every net on a new or resized cell new guides.
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [dict size $nets] nets rerouted"

# ROUTING AND FILL
# The router cannot take up a routed block of this size where it stands. Run with no edit at all on r11's routed
# database (its fillers removed, incremental global routing opened and closed, then one pass of detailed_route),
# it reported 98 violations by 30% of its first pass and 134 by 60%, and then stopped with DRT-1231 on the SI pin
# of the unchanged register u_decoder/element[1][33], the count that the round's trial on r11 with one cell changed
# read at 30%, and the stop of its round on r11 with 17 cells changed (runs/r12). A round that changes no cell therefore keeps the routing as
# it stands. A round that changes cells rebuilds every signal wire on the guides of global routing, as the flow's
# own detailed routing does; that takes about as long as the flow's detailed routing (91 minutes in r11).
if {[llength $changed]} {
  set rebuilt 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rebuilt
    }
  }
  puts "eco: $rebuilt nets rerouted in full"
  file delete $::env(REPORTS_DIR)/5_eco_drc.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
  # Rerouted long nets can break the antenna rules again, so the flow's own repair loop follows.
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
  puts "eco: [check_antennas] nets break the antenna rules after routing"
  # The router ends after its last pass even with violations left, so the round counts them and stops.
  set report [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  puts "eco: $violations routing violations left"
  if {$violations > 0} {
    error "eco: the round left $violations routing violations (see 5_eco_drc.rpt)"
  }
} else {
  puts "eco: no cell changed, so the routing stands"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

puts "eco: after the round, with the old parasitics on unchanged nets"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
