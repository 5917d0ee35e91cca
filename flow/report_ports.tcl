source $::env(TXBF_ROOT)/flow/setup.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
package require json
read_db $::env(TXBF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
unset -nocomplain ::env(TXBF_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(TXBF_SDC_FUNC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Sign-off's SPEF where it is given, placement estimates otherwise. Wire delays are read without derates at SS.
if {[info exists ::env(TXBF_SPEF)] && $::env(TXBF_SPEF) ne ""} {
  read_spef -corner slow $::env(TXBF_SPEF)
  set source "SPEF $::env(TXBF_SPEF)"
} else {
  estimate_parasitics -placement
  set source "placement estimates"
}
unset_timing_derate
unset_case_analysis [get_ports {scan_en scan_mode}]

proc txbf_distance {inst x y} {
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  return [txbf_um [expr {abs($cx - $x) + abs($cy - $y)}]]
}

proc txbf_is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc txbf_is_register {inst} {
  return [regexp {^(DFF|SDF|ICG|fakeram)} [[$inst getMaster] getName]]
}

# Points of the worst path
proc txbf_path_points {arguments} {
  sta::redirect_string_begin
  report_checks {*}$arguments -corner slow -path_delay max -format json
  set text [sta::redirect_string_end]
  set points {}
  if {[catch {set document [json::json2dict $text]}] || ![llength [dict get $document checks]]} {
    return ""
  }
  set check [lindex [dict get $document checks] 0]
  if {[dict exists $check source_path]} {
    set points [dict get $check source_path]
  }
  return $points
}

proc txbf_arrival {points pin} {
  foreach point $points {
    if {[dict get $point pin] eq $pin} {
      return [expr {[dict get $point arrival] * 1e12}]
    }
  }
  return ""
}

# OUTPUT PORTS
# The last cell drives the port, and the port register is found back through buffers.
set rows {}
set missing 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [$bterm getFirstPinLocation] found px py
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [txbf_driver $net]
    if {$driver eq ""} {
      puts "ports: $name has no driver"
      incr missing
      continue
    }
    set last [$driver getInst]
    set register $last
    for {set depth 0} {$depth < 16 && [txbf_is_buffer $register]} {incr depth} {
      set upstream [txbf_driver [[$register findITerm A] getNet]]
      if {$upstream eq ""} {
        break
      }
      set register [$upstream getInst]
    }
    set points [txbf_path_points [list -to [get_ports $name]]]
    set driver_pin "[$last getName]/[[$driver getMTerm] getName]"
    set at_driver [txbf_arrival $points $driver_pin]
    set at_port [txbf_arrival $points $name]
    set wire [expr {$at_driver ne "" && $at_port ne "" ? $at_port - $at_driver : ""}]
    lappend rows [list $name output [$last getName] [[$last getMaster] getName] [txbf_distance $last $px $py] \
      [$register getName] [txbf_distance $register $px $py] $wire]
    continue
  }
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] eq "CLOCK"} {
    continue
  }

  # INPUT PORTS
  # Every load of the port net is a first cell; the farthest one is listed, with the register behind it.
  set far ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set distance [txbf_distance $inst $px $py]
    if {$far eq "" || $distance > $far_distance} {
      set far $iterm
      set far_distance $distance
    }
  }
  # Address bits [1:0] of the AXI ports are unread.
  if {$far eq ""} {
    lappend rows [list $name input unread - 0.0 - 0.0 -]
    continue
  }
  set first [$far getInst]
  set register $first
  for {set depth 0} {$depth < 16 && [txbf_is_buffer $register]} {incr depth} {
    set loads [[[$register findITerm Y] getNet] getITerms]
    set next ""
    foreach iterm $loads {
      if {[$iterm isInputSignal]} {
        set next [$iterm getInst]
        break
      }
    }
    if {$next eq ""} {
      break
    }
    set register $next
  }
  set load_pin "[$first getName]/[[$far getMTerm] getName]"
  set points [txbf_path_points [list -from [get_ports $name] -through [get_pins $load_pin]]]
  set at_port [txbf_arrival $points $name]
  set at_load [txbf_arrival $points $load_pin]
  set wire [expr {$at_port ne "" && $at_load ne "" ? $at_load - $at_port : ""}]
  lappend rows [list $name input [$first getName] [[$first getMaster] getName] $far_distance \
    [$register getName] [txbf_distance $register $px $py] $wire]
}

# LISTING
set out [open $::env(TXBF_OUT) w]
puts $out "# [llength $rows] ports of $::env(TXBF_DB), wire delays at SS without derates from $source"
puts $out [join {port direction boundary_cell master cell_to_pin_um port_register register_to_pin_um wire_ps} "\t"]
set worst_cell {}
set worst_wire {}
set unread 0
foreach row $rows {
  lassign $row name direction cell master cell_distance register register_distance wire
  puts $out [join [list $name $direction $cell $master [format %.1f $cell_distance] $register \
    [format %.1f $register_distance] [expr {$wire in {"" -} ? "none" : [format %.1f $wire]}]] "\t"]
  if {$cell eq "unread"} {
    continue
  }
  if {$wire eq ""} {
    incr unread
    continue
  }
  foreach kind {cell wire} value [list $cell_distance $wire] {
    set worst [set worst_$kind]
    if {![dict exists $worst $direction] || $value > [lindex [dict get $worst $direction] 0]} {
      dict set worst_$kind $direction [list $value $name $cell $master $cell_distance $wire]
    }
  }
}
close $out
foreach kind {cell wire} {
  dict for {direction worst} [set worst_$kind] {
    lassign $worst value name cell master distance wire
    puts [format "ports: longest %s boundary %s at %s: %s (%s) %.1f um from the pin, wire %.1f ps at SS" \
      $direction [expr {$kind eq "cell" ? "distance" : "wire delay"}] $name $cell $master $distance $wire]
  }
}
puts "ports: [llength $rows] ports listed in $::env(TXBF_OUT) ($source)"
if {$missing || $unread} {
  puts "FAIL ports: $missing ports without a boundary cell, $unread without a timed wire"
  exit 1
}
