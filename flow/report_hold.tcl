read_db $::env(TXBF_DB)
set block [ord::get_db_block]

# The resizer names a hold buffer holdN inside the module of the pin that it protects, so in r14 2,592 of the 4,437
# hold buffers after the tree were named u_store/holdN and the like.
proc txbf_hold_buffer {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc txbf_launch {net} {
  for {set depth 0} {$depth < 400} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![txbf_hold_buffer $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# CLASSES
# Each hold buffer counts under the pins that its chain protects (scan input, data input, macro or other), what
# launches into it, and whether launching and capturing registers share a clock leaf.
set classes [dict create]
set areas [dict create]
set total 0
set total_area 0.0
set units [[$block getTech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![txbf_hold_buffer $inst]} {
    continue
  }
  set launch [txbf_launch [[$inst findITerm A] getNet]]

  # CAPTURE PINS BEHIND THE BUFFER CHAIN
  set captures {}
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[txbf_hold_buffer [$iterm getInst]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } else {
        lappend captures $iterm
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend captures port
    }
  }

  set pins {}
  set leaf same
  foreach capture $captures {
    if {$capture eq "port"} {
      lappend pins "output port"
      set leaf none
      continue
    }
    set master [[[$capture getInst] getMaster] getName]
    set pin [[$capture getMTerm] getName]
    if {[string match SDFH* $master] && $pin in {SI D}} {
      lappend pins [expr {$pin eq "SI" ? "scan input" : "data input"}]
      if {$launch ne "" && [$launch findITerm CLK] ne "NULL"} {
        if {[[$launch findITerm CLK] getNet] ne [[[$capture getInst] findITerm CLK] getNet]} {
          set leaf different
        }
      } else {
        set leaf none
      }
    } elseif {$master eq "fakeram_256x128"} {
      lappend pins "macro input"
      set leaf none
    } else {
      lappend pins "other cell"
      set leaf none
    }
  }
  set pins [lsort -unique $pins]
  set capture [expr {[llength $pins] == 1 ? [lindex $pins 0] : "several kinds"}]
  if {$launch eq ""} {
    set source "input port"
  } elseif {[string match SDFH* [[$launch getMaster] getName]]} {
    set source register
  } elseif {[[$launch getMaster] getName] eq "fakeram_256x128"} {
    set source macro
  } else {
    set source logic
  }
  set key [list $capture $source $leaf]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  dict incr classes $key
  dict set areas $key [expr {[dict exists $areas $key] ? [dict get $areas $key] + $area : $area}]
  incr total
  set total_area [expr {$total_area + $area}]
}

puts [format "%-14s %-12s %-10s %7s %9s" capture launch leaf buffers "area um2"]
foreach key [lsort [dict keys $classes]] {
  lassign $key capture source leaf
  puts [format "%-14s %-12s %-10s %7d %9.1f" $capture $source $leaf [dict get $classes $key] [dict get $areas $key]]
}
puts [format "hold buffers: %d, %.1f um2" $total $total_area]
if {$total == 0} {
  puts "no hold buffer found in $::env(TXBF_DB)"
}
