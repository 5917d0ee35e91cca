source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(TXBF_ROOT)/flow/setup.tcl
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

# LVT CLOCK NETWORK
# The tree builder's dummy loads and the buffer that placement repair put on the core_clk port net take any
# threshold voltage, while the clock network is LVT throughout. Each is swapped for its LVT twin, whose
# footprint is the same, so no wire changes.
proc txbf_lvt_clock_network {ports} {
  set block [ord::get_db_block]
  set swapped 0
  set pending {}
  foreach port $ports {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
        continue
      }
      if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
        continue
      }
      if {[regexp {^(.*_ASAP7_75t_)(R|SL)$} $master -> stem flavor]} {
        set twin [[ord::get_db] findMaster ${stem}L]
        if {$twin eq "NULL"} {
          error "no LVT twin of $master"
        }
        $inst swapMaster $twin
        incr swapped
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $swapped
}
puts "eco: [txbf_lvt_clock_network {core_clk axi_clk}] clock network cells swapped to LVT"

# The fillers leave before the parasitics are read, since an edit after that leaves them out of date.
remove_fillers

# SIGN-OFF VIEW
# The constraints are read as sign-off reads them, with scan enable held low, on the extracted parasitics at both corners.
set ::clock_tree_built 1
read_sdc $::env(TXBF_ROOT)/constraints/txbf_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(TXBF_SPEF_SLOW)
read_spef -corner fast $::env(TXBF_SPEF_FAST)
puts "eco: before the round"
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

# CLOCK LEAVES THAT REACH FAR REGISTERS
# The tree builder put a few registers of the clock gates u_seq/s2_clk, u_seq/s3_clk and u_mapper/r_clk (the tone
# index registers, about 90 um east of the rest of their gated group) on leaves with the group's near registers.
# After the tree their clock pins read 128 ps of slew at SS on placement estimates, and r08's routed block had 38
# register clock pins at 147 ps at TT, against the specification's 60 ps. On each leaf with a register clock pin over
# TXBF_ECO_CLOCK_SLEW at SS, the registers farther from the driver than half the farthest one move to a buffer of their
# own at their centroid. A leaf with no such far group gets its driver one size up instead.
proc txbf_split_far_leaves {limit_ps} {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit_ps} {
      set net [get_nets -of_objects $pin]
      dict set leaves [get_full_name $net] $net
    }
  }
  set split 0
  set upsized 0
  dict for {name sta_net} $leaves {
    set net [sta::sta_to_db_net $sta_net]
    set driver [txbf_driver $net]
    if {$driver eq ""} {
      error "eco: clock net $name has no driver"
    }
    lassign [[$driver getInst] getLocation] dx dy
    set sinks {}
    set farthest 0
    foreach pin [get_pins -of_objects $sta_net -filter "direction==input"] {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      lappend sinks [list $pin $x $y $distance]
      set farthest [expr {max($farthest, $distance)}]
    }
    set far {}
    set sx 0
    set sy 0
    foreach sink $sinks {
      lassign $sink pin x y distance
      if {$distance > $farthest / 2} {
        lappend far $pin
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    if {[llength $far] > 0 && [llength $far] < [llength $sinks] && $farthest > [txbf_dbu 40.0]} {
      set cx [txbf_um [expr {$sx / [llength $far]}]]
      set cy [txbf_um [expr {$sy / [llength $far]}]]
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $far -location [list $cx $cy] \
        -buffer_name clock_split_buf -net_name clock_split_net]
      set new_net [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
      $new_net setSigType CLOCK
      puts [format "eco: %d of %d registers of %s, %.1f um from its driver, moved to %s at (%.1f, %.1f)" \
        [llength $far] [llength $sinks] $name [txbf_um $farthest] [get_full_name $buffer] $cx $cy]
      incr split
    } else {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set bigger [dict create BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
        BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
      if {![dict exists $bigger $master]} {
        puts "eco: clock leaf $name over the slew limit, driven by $master, which has no larger twin here"
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster [dict get $bigger $master]]
      puts [format "eco: driver of %s, %d registers within %.1f um, from %s to %s" \
        $name [llength $sinks] [txbf_um $farthest] $master [dict get $bigger $master]]
      incr upsized
    }
  }
  return [list $split $upsized]
}
lassign [txbf_split_far_leaves $::env(TXBF_ECO_CLOCK_SLEW)] split upsized
puts "eco: $split clock leaves split, $upsized leaf drivers upsized"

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

# The wires of every net on a new or resized cell are rebuilt.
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

# NEIGHBOURS
# Legalization puts new cells beside untouched ones, whose pins can lose every access point that the old
# wires left them (DRT-1231, seen in r08). The wires of every net on a cell within 1 um of a changed cell are
# rebuilt too.
set reach [txbf_dbu 1.0]
set boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area left bottom right top
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr neighbours
        }
      }
      break
    }
  }
}
puts "eco: $neighbours more nets rerouted beside the changed cells"

# ROUTING AND FILL
# If the router still stops on a pin without an access point, every signal wire is rebuilt on the guides that
# global routing left, which is slower but does not depend on which old wires block a pin.
if {[llength $changed]} {
  if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1} message]} {
    puts "eco: detailed routing stopped ($message); every signal wire is rebuilt on its guides"
    set rebuilt 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rebuilt
      }
    }
    puts "eco: $rebuilt nets rerouted in full"
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  }
  # Rerouted nets can break the antenna rules again, so the flow's own repair loop follows.
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  }
  puts "eco: [check_antennas] nets break the antenna rules after routing"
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
