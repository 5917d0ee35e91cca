# LVT CLOCK NETWORK
# The tree builder's dummy loads and the buffer that placement put on the core_clk port net take any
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

# CLOCK LEAVES THAT REACH FAR REGISTERS
# The tree builder put a few registers of the clock gates u_seq/s2_clk, u_seq/s3_clk and u_mapper/r_clk (the tone
# index registers, about 90 um east of the rest of their gated group) on leaves with the group's near registers.
# After the tree their clock pins read 128 ps of slew at SS on placement estimates, and r09's routed block had 40
# register clock pins at up to 141.9 ps at TT, against the specification's 60 ps. On each leaf with a register clock
# pin over the limit at SS, the registers are grouped by place, and every group but the one nearest the driver that
# reaches farther than 40 um moves to a buffer of its own at its centroid, a twin of the leaf's driver on the same
# branch, so that it keeps the leaf's arrival. In r10 a single twin took the far registers on both sides of a driver,
# and its net still spanned 146 um. A leaf with no such group gets its driver one size up instead.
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
      error "clock: net $name has no driver"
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
    # Groups of registers closer than 25 um to each other, by single linkage
    set count [llength $sinks]
    set group [lrepeat $count -1]
    set groups 0
    for {set seed 0} {$seed < $count} {incr seed} {
      if {[lindex $group $seed] >= 0} {
        continue
      }
      lset group $seed $groups
      set pending [list $seed]
      while {[llength $pending]} {
        set index [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lassign [lindex $sinks $index] pin x y
        for {set other 0} {$other < $count} {incr other} {
          if {[lindex $group $other] >= 0} {
            continue
          }
          lassign [lindex $sinks $other] pin2 x2 y2
          if {abs($x - $x2) + abs($y - $y2) <= [txbf_dbu 25.0]} {
            lset group $other $groups
            lappend pending $other
          }
        }
      }
      incr groups
    }

    # The group nearest the driver stays. Every other group that reaches farther than 40 um gets a twin of its own.
    set nearest ""
    for {set index 0} {$index < $count} {incr index} {
      set distance [lindex $sinks $index 3]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest [lindex $group $index]
        set nearest_distance $distance
      }
    }
    set moved 0
    for {set current 0} {$current < $groups} {incr current} {
      if {$current == $nearest} {
        continue
      }
      set far {}
      set sx 0
      set sy 0
      set reach 0
      for {set index 0} {$index < $count} {incr index} {
        if {[lindex $group $index] == $current} {
          lassign [lindex $sinks $index] pin x y distance
          lappend far $pin
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
          set reach [expr {max($reach, $distance)}]
        }
      }
      if {$reach <= [txbf_dbu 40.0]} {
        continue
      }
      set cx [expr {$sx / [llength $far]}]
      set cy [expr {$sy / [llength $far]}]
      set block [ord::get_db_block]
      set index 0
      while {[$block findInst clock_split_buf_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_split_buf_$index]
      set new_net [odb::dbNet_create $block clock_split_net_$index]
      $new_net setSigType CLOCK
      [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
      [$buffer findITerm Y] connect $new_net
      foreach pin $far {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $new_net
      }
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      puts [format "clock: %d of %d registers of %s, up to %.1f um from its driver, moved to %s at (%.1f, %.1f)" \
        [llength $far] $count $name [txbf_um $reach] [$buffer getName] [txbf_um $cx] [txbf_um $cy]]
      incr moved
    }
    if {$moved} {
      incr split
    } else {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set bigger [dict create BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
        BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
      if {![dict exists $bigger $master]} {
        puts "clock: leaf $name over the slew limit, driven by $master, which has no larger twin here"
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster [dict get $bigger $master]]
      puts [format "clock: driver of %s, %d registers within %.1f um, from %s to %s" \
        $name [llength $sinks] [txbf_um $farthest] $master [dict get $bigger $master]]
      incr upsized
    }
  }
  return [list $split $upsized]
}

# LEAF BALANCE
# The tree builder balances the branches behind clock gates against the free ones only coarsely, and the macro clock
# buffers load their branches after it has balanced them: r10's and r11's trees spread by 92.9 to 100.4 ps at SS over
# the core_clk registers against the specification's aim of 60 ps. Each leaf whose registers arrive on average more than
# the window ahead of the late end of the tree gets one more buffer stage in front of its loads, a twin of its driver,
# and the arrivals are read again, for a few rounds. Only registers move behind the new stage, so that no gated
# branch moves with a free one.
proc txbf_leaf_arrivals {clock} {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    dict lappend leaves [get_full_name $net] $arrival
    set ::txbf_leaf_net([get_full_name $net]) [sta::sta_to_db_net $net]
  }
  return $leaves
}

proc txbf_percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]]
}

# LEAF DRIVERS AT THEIR REGISTERS
# The tree builder places a leaf's buffer on its branch, which can stand far from the registers: in release 1.4 the
# BUFx12 of a u_seq/s2_clk leaf stood 28 um east of its 22 registers and drove all of that wire. With
# TXBF_LEAF_STAGE_AT set to loads, every buffer whose loads are two or more registers and dummy loads, and which stands
# farther than the limit from its registers' centroid, is moved to that centroid, so the branch above drives the wire
# to it. Unset, nothing moves.
proc txbf_centre_leaf_drivers {limit_um} {
  if {![info exists ::env(TXBF_LEAF_STAGE_AT)] || $::env(TXBF_LEAF_STAGE_AT) eq ""} {
    return 0
  }
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [txbf_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set leaf 1
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set kind [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(DFF|SDF)} $kind]} {
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      } elseif {![regexp {^(INV|CKINV)} $kind]} {
        set leaf 0
        break
      }
    }
    if {!$leaf || $count < 2} {
      continue
    }
    set inst [$driver getInst]
    set box [$inst getBBox]
    set cx [expr {$sum_x / $count}]
    set cy [expr {$sum_y / $count}]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $cx) + abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
    if {$distance <= [txbf_dbu $limit_um]} {
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    puts [format "clock: %s moved %.1f um to the centroid of its %d registers" [$inst getName] [txbf_um $distance] $count]
    incr moved
  }
  return $moved
}

# Delay stages of a leaf, as a list of {x y loads}. With TXBF_LEAF_STAGE_AT set to loads (release 1.4 and the
# 1.125 GHz grade), the registers are grouped by single linkage at 25 um, each dummy load joins the nearest group, and
# every group gets a stage of its own at its centroid, so that no stage drives the wire between two far groups. Unset,
# one stage takes every load and stands where the leaf's driver stands, as release 1.2's database was built.
proc txbf_leaf_stages {driver loads master} {
  set at ""
  if {[info exists ::env(TXBF_LEAF_STAGE_AT)]} {
    set at $::env(TXBF_LEAF_STAGE_AT)
  }
  if {$at eq ""} {
    return [list [list {*}[[$driver getInst] getLocation] $loads]]
  }
  if {$at ne "loads"} {
    error "clock: TXBF_LEAF_STAGE_AT is loads or unset, not $at"
  }
  if {[llength $loads] == 0} {
    error "clock: a leaf delay stage has no loads"
  }

  # Load centres
  set registers {}
  set dummies {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set point [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $point
    } else {
      lappend dummies $point
    }
  }
  if {[llength $registers] == 0} {
    set registers $dummies
    set dummies {}
  }

  # Register groups
  set limit [txbf_dbu 25.0]
  set count [llength $registers]
  set group [lrepeat $count -1]
  set groups 0
  for {set seed 0} {$seed < $count} {incr seed} {
    if {[lindex $group $seed] >= 0} {
      continue
    }
    lset group $seed $groups
    set pending [list $seed]
    while {[llength $pending]} {
      lassign [lindex $registers [lindex $pending 0]] iterm x y
      set pending [lrange $pending 1 end]
      for {set other 0} {$other < $count} {incr other} {
        lassign [lindex $registers $other] iterm2 x2 y2
        if {[lindex $group $other] < 0 && abs($x - $x2) + abs($y - $y2) <= $limit} {
          lset group $other $groups
          lappend pending $other
        }
      }
    }
    incr groups
  }
  set members [lrepeat $groups {}]
  set sum_x [lrepeat $groups 0]
  set sum_y [lrepeat $groups 0]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $registers $index] iterm x y
    set current [lindex $group $index]
    lset members $current [concat [lindex $members $current] [list $iterm]]
    lset sum_x $current [expr {[lindex $sum_x $current] + $x}]
    lset sum_y $current [expr {[lindex $sum_y $current] + $y}]
  }
  set centres {}
  for {set current 0} {$current < $groups} {incr current} {
    set size [llength [lindex $members $current]]
    lappend centres [list [expr {[lindex $sum_x $current] / $size}] [expr {[lindex $sum_y $current] / $size}]]
  }

  # Dummy loads
  foreach point $dummies {
    lassign $point iterm x y
    set nearest 0
    set nearest_distance ""
    for {set current 0} {$current < $groups} {incr current} {
      lassign [lindex $centres $current] cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $current
        set nearest_distance $distance
      }
    }
    lset members $nearest [concat [lindex $members $nearest] [list $iterm]]
  }

  set stages {}
  for {set current 0} {$current < $groups} {incr current} {
    lassign [lindex $centres $current] cx cy
    lappend stages [list [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}] \
      [lindex $members $current]]
  }
  return $stages
}

proc txbf_balance_leaves {clock window_ps rounds} {
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set leaves [txbf_leaf_arrivals $clock]
    set all {}
    dict for {name arrivals} $leaves {
      lappend all {*}$arrivals
    }
    set early_end [txbf_percentile $all 0.001]
    set late_end [txbf_percentile $all 0.999]
    set floor [expr {$late_end - $window_ps}]
    set delayed 0
    dict for {name arrivals} $leaves {
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      if {$mean >= $floor} {
        continue
      }
      # Names in the database escape the hierarchy separator, so the net is looked up through the timer.
      set net $::txbf_leaf_net($name)
      set driver [txbf_driver $net]
      if {$driver eq ""} {
        error "clock: leaf $name has no driver"
      }
      # The registers and the tree builder's dummy loads (inverters with a free output) move behind the new stage;
      # buffers of the tree that hang on the same net stay where they are.
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set kind [[$load getMaster] getName]
        set dummy 0
        if {[regexp {^(INV|CKINV)} $kind]} {
          set output [$load findITerm Y]
          set dummy [expr {$output eq "NULL" || [$output getNet] eq "NULL" ||
            ([llength [[$output getNet] getITerms]] == 1 && [llength [[$output getNet] getBTerms]] == 0)}]
        }
        if {$dummy || [regexp {^(DFF|SDF)} $kind]} {
          lappend loads $iterm
        }
      }
      set master [[$driver getInst] getMaster]
      if {![string match BUF* [$master getName]]} {
        set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
      }
      foreach stage [txbf_leaf_stages $driver $loads $master] {
        lassign $stage x y members
        set index 0
        while {[$block findInst clock_delay_buf_$index] ne "NULL"} {
          incr index
        }
        set buffer [odb::dbInst_create $block $master clock_delay_buf_$index]
        set new_net [odb::dbNet_create $block clock_delay_net_$index]
        $new_net setSigType CLOCK
        foreach iterm $members {
          $iterm disconnect
          $iterm connect $new_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $new_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
      }
      incr delayed
    }
    puts [format "clock: %s balance round %d, registers from %.1f to %.1f ps (0.1%% to 99.9%%), %d leaves under %.1f ps delayed" \
      $clock $round $early_end $late_end $delayed $floor]
    if {$delayed == 0} {
      break
    }
  }
  estimate_parasitics -placement
  return $added
}

proc txbf_macro_lead {clock macro_buffers lead_ps rounds} {
  set block [ord::get_db_block]
  set bigger [dict create BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
  set changes 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set all {}
    dict for {name arrivals} [txbf_leaf_arrivals $clock] {
      lappend all {*}$arrivals
    }
    set late_end [txbf_percentile $all 0.999]
    set changed 0
    dict for {macro buffer_name} $macro_buffers {
      set arrival [get_property [get_pins $macro/clk] arrival_max_rise]
      set buffer [$block findInst $buffer_name]
      set master [[$buffer getMaster] getName]
      puts [format "clock: %s round %d, %s clk at %.1f ps, %.1f ps ahead of the late end, by %s" \
        $clock $round $macro $arrival [expr {$late_end - $arrival}] $master]
      if {$arrival <= $late_end - $lead_ps} {
        continue
      }
      if {![dict exists $bigger $master]} {
        puts "clock: $macro clk stays late, its buffer is the largest"
        continue
      }
      $buffer swapMaster [[ord::get_db] findMaster [dict get $bigger $master]]
      incr changed
    }
    incr changes $changed
    if {$changed == 0} {
      break
    }
  }
  estimate_parasitics -placement
  return $changes
}
