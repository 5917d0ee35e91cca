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
# pin over the limit at SS, the registers farther from the driver than half the farthest one move to a buffer of their
# own at their centroid, a twin of the leaf's driver on the same branch, so that they keep the leaf's arrival. A leaf
# with no such far group gets its driver one size up instead.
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
      puts [format "clock: %d of %d registers of %s, %.1f um from its driver, moved to %s at (%.1f, %.1f)" \
        [llength $far] [llength $sinks] $name [txbf_um $farthest] [$buffer getName] [txbf_um $cx] [txbf_um $cy]]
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
