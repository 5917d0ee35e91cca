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
