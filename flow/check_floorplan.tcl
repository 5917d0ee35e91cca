set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/setup.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(TXBF_DEF)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_def $::env(TXBF_DEF)
} else {
  read_db $::env(TXBF_DB)
}
set config [expr {[info exists ::env(TXBF_CONFIG)] ? $::env(TXBF_CONFIG) : "$root/flow/config.mk"}]
set block [ord::get_db_block]

proc setting {name} {
  set file [open $::config]
  set text [read $file]
  close $file
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)\\s*$" $text -> value]} {
    return ""
  }
  return $value
}

proc box_um {box} {
  return [list [txbf_um [$box xMin]] [txbf_um [$box yMin]] [txbf_um [$box xMax]] [txbf_um [$box yMax]]]
}

# OUTLINE
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set aspect [expr {$die_width / $die_height}]
verdict outline [expr {abs($aspect - 1.6) <= 0.005}] [format "die %.3f x %.3f um, %.3f:1 (1.6:1)" $die_width $die_height $aspect]

# UTILIZATION
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[txbf_um [$master getWidth]] * [txbf_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[info exists ::env(TXBF_FINAL)] && $::env(TXBF_FINAL)} {
  verdict utilization [expr {abs($utilization - 56.0) <= 1.5}] \
    [format "%.1f%% of a %.0f um2 core (cells %.0f, macros %.0f um2; 56%% within 1.5 points)" $utilization $core_area $cell_area $macro_area]
} else {
  # The 56% holds for the routed block. Before the tree, hold buffers and repair, the cell area is projected
  # with the growth from global placement to global routing that run r07 measured.
  set growth 1.084
  set projected [expr {100.0 * ($growth * $cell_area + $macro_area) / $core_area}]
  verdict utilization [expr {abs($projected - 56.0) <= 1.5}] \
    [format "%.1f%% of a %.0f um2 core at placement, %.1f%% projected for the routed block (cells %.0f x %.3f, macros %.0f um2; 56%% within 1.5 points)" \
      $utilization $core_area $projected $cell_area $growth $macro_area]
}

# MACROS
set expected {
  u_staging_bank0/u_macro R180 u_staging_bank1/u_macro MX
  u_store/u_slice0_bank0/u_macro R180 u_store/u_slice0_bank1/u_macro MX
  u_store/u_slice1_bank0/u_macro R180 u_store/u_slice1_bank1/u_macro MX
  u_store/u_slice2_bank0/u_macro R180 u_store/u_slice2_bank1/u_macro MX
}
set macros {}
foreach inst [txbf_macros] {
  lappend macros [list [[$inst getBBox] xMin] $inst]
}
set macros [lsort -integer -index 0 $macros]
verdict macro_count [expr {[llength $macros] == 8}] "[llength $macros] fakeram_256x128 instances (8)"

# A point of the LEF moved to its place in the oriented macro, relative to the placed lower left corner.
proc pin_corner {orient width height x y} {
  switch $orient {
    R0 {return [list $x $y]}
    MX {return [list $x [expr {$height - $y}]]}
    MY {return [list [expr {$width - $x}] $y]}
    R180 {return [list [expr {$width - $x}] [expr {$height - $y}]]}
  }
  return [list -1 -1]
}

set macro_height [txbf_um [[[lindex [lindex $macros 0] 1] getMaster] getHeight]]
set index 0
set previous ""
set channels {}
foreach item $macros {
  set inst [lindex $item 1]
  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [box_um [$inst getBBox]] left bottom right top
  lassign [lrange $expected [expr {2 * $index}] [expr {2 * $index + 1}]] want_name want_orient
  verdict macro_order [expr {$name eq $want_name}] "position $index from west holds $name ($want_name)"
  verdict macro_orientation [expr {$orient eq $want_orient}] "$name is $orient ($want_orient)"
  # The row may stand up to one M4 track pitch above the core edge, which puts the pins on tracks.
  verdict macro_south_edge [expr {$bottom >= $core_bottom - 0.001 && $bottom - $core_bottom < 0.048}] [format "%s bottom at %.3f um (core edge %.3f)" $name $bottom $core_bottom]
  verdict macro_inside_core [expr {$left >= $core_left && $right <= $core_right && $top <= $core_top}] "$name within the core"
  verdict macro_fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is [$inst getPlacementStatus]"

  # rd_out must sit at the top of the pin edge, and the pin edge must face the channel.
  set pin_box [[lindex [[[$inst getMaster] findMTerm {rd_out[0]}] getMPins] 0] getBBox]
  lassign [pin_corner $orient [txbf_um [[$inst getMaster] getWidth]] $macro_height [txbf_um [$pin_box xMin]] [txbf_um [$pin_box yMin]]] pin_x pin_y
  set pin_left [expr {$left + $pin_x}]
  set pin_right $pin_left
  set pin_bottom [expr {$bottom + $pin_y}]
  set faces [expr {$index % 2 == 0 ? abs($pin_right - $right) < 0.1 : abs($pin_left - $left) < 0.1}]
  verdict macro_pins [expr {$faces && $pin_bottom > ($bottom + $top) / 2}] \
    [format "%s rd_out\[0\] at (%.2f, %.2f), %s edge toward the channel" $name $pin_left $pin_bottom [expr {$index % 2 == 0 ? "east" : "west"}]]

  if {$previous ne ""} {
    set gap [expr {$left - $previous}]
    if {$index % 2} {
      verdict channel_width [expr {$gap >= 14.0 && $gap <= 16.0}] [format "channel %d is %.3f um (15 um)" [expr {$index / 2}] $gap]
      lappend channels [list $previous $bottom $left $top]
    } else {
      verdict macro_abutment [expr {$gap >= 0 && $gap < 0.1}] [format "pairs %d and %d stand %.3f um apart (back to back)" [expr {$index / 2 - 1}] [expr {$index / 2}] $gap]
    }
  }
  set previous $right
  incr index
}

# KEEP-OUTS
# The channel blockages serve global placement only and are removed before detailed placement.
set final [expr {[info exists ::env(TXBF_FINAL)] && $::env(TXBF_FINAL)}]
if {$final} {
  puts "SKIP channel_blockage: removed before detailed placement, so not judged on a final database"
  # Design review U2: nothing limits the cell density in the channels once the blockages are gone, so the share of
  # each channel's area that cells other than fill and taps take is given as a figure. The routing check judges
  # whether the pin escapes still route.
  foreach channel $channels {
    lassign $channel left bottom right top
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* [$master getName]]} {
        continue
      }
      lassign [box_um [$inst getBBox]] cell_left cell_bottom cell_right cell_top
      set width [expr {min($cell_right, $right) - max($cell_left, $left)}]
      set height [expr {min($cell_top, $top) - max($cell_bottom, $bottom)}]
      if {$width > 0 && $height > 0} {
        set used [expr {$used + $width * $height}]
      }
    }
    puts [format "INFO channel_density: channel at x %.2f to %.2f um, cells take %.1f%% of its area" \
      $left $right [expr {100.0 * $used / (($right - $left) * ($top - $bottom))}]]
  }
  set channels {}
}
foreach channel $channels {
  lassign $channel left bottom right top
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] blockage_left blockage_bottom blockage_right blockage_top
    if {$blockage_left <= $left + 0.1 && $blockage_right >= $right - 0.1 && $blockage_bottom <= $bottom + 0.1 && $blockage_top >= $top - 0.1} {
      set covered 1
    }
  }
  verdict channel_blockage $covered [format "placement blockage over the channel at x %.2f to %.2f um" $left $right]
}

set halo [expr {[setting MACRO_ROWS_HALO_X] eq "" ? 0.0 : [setting MACRO_ROWS_HALO_X]}]
set crowded 0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] row_left row_bottom row_right row_top
  foreach item $macros {
    lassign [box_um [[lindex $item 1] getBBox]] left bottom right top
    if {$row_left < $right + $halo - 0.01 && $row_right > $left - $halo + 0.01 && $row_bottom < $top && $row_top > $bottom} {
      incr crowded
    }
  }
}
verdict macro_halo [expr {$halo >= 1.0 && $crowded == 0}] "$crowded rows within the $halo um halo of a macro (halo at least 1 um)"

# PIN SIDES
proc side_of {bterm} {
  global die_left die_bottom die_right die_top
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] left bottom right top
      if {abs($left - $die_left) < 0.01} {
        lappend sides west
      } elseif {abs($right - $die_right) < 0.01} {
        lappend sides east
      } elseif {abs($top - $die_top) < 0.01} {
        lappend sides north
      } elseif {abs($bottom - $die_bottom) < 0.01} {
        lappend sides south
      } else {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match tone_* $name] || [string match fb_* $name]} {
    set want west
  } elseif {[string match chain_* $name]} {
    set want east
  } else {
    set want north
  }
  set sides [side_of $bterm]
  incr checked
  if {$sides ne $want} {
    lappend misplaced "$name on [expr {$sides eq "" ? "no edge" : $sides}] ($want)"
  }
}
verdict pin_sides [expr {$checked > 0 && ![llength $misplaced]}] "[expr {$checked - [llength $misplaced]}] of $checked signal pins on their edge [lrange $misplaced 0 5]"

# PIN TABLE
# The status column is not compared, because the table's source may hold its pins PLACED where a grade fixes them.
if {[info exists ::env(TXBF_PIN_TABLE)] && $::env(TXBF_PIN_TABLE) ne ""} {
  set file [open $::env(TXBF_PIN_TABLE)]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set differences {}
  if {![regexp {at (\d+) DBU per um} [lindex $lines 0] -> units] || $units != [$block getDbUnitsPerMicron]} {
    lappend differences "line 1 does not give [$block getDbUnitsPerMicron] DBU per um"
  }
  if {[lindex $lines 1] ne [join {name layer xlo ylo xhi yhi status} \t]} {
    lappend differences "line 2 is not the header"
  }
  set table [dict create]
  set number 2
  foreach line [lrange $lines 2 end] {
    incr number
    if {![regexp {^([^\t]+)\t(\w+)\t(-?\d+)\t(-?\d+)\t(-?\d+)\t(-?\d+)\t\w+$} $line -> name layer xlo ylo xhi yhi]
        || [dict exists $table $name]} {
      lappend differences "line $number does not parse"
      continue
    }
    dict set table $name "$layer $xlo $ylo $xhi $yhi"
  }

  set compared 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    if {![dict exists $table $name]} {
      lappend differences "port $name is not in the table"
      continue
    }
    incr compared
    if {$shapes ne [list [dict get $table $name]]} {
      lappend differences "$name at [expr {[llength $shapes] ? [join $shapes {, }] : "no shape"}] (table [dict get $table $name])"
    }
    dict unset table $name
  }
  foreach name [dict keys $table] {
    lappend differences "table pin $name is not a port"
  }
  set count [llength $differences]
  verdict pin_table [expr {$compared > 0 && !$count}] \
    "$compared signal pins against [file tail $::env(TXBF_PIN_TABLE)], $count [expr {$count == 1 ? "difference" : "differences"}] [lrange $differences 0 4]"
}

# LAYERS
set signal_layers {M2 M3 M4 M5 M6 M7}
verdict routing_layers [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M7"}] \
  "signals routed on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER] (M2 to M7)"
verdict pin_layers [expr {[setting IO_PLACER_H] in $signal_layers && [setting IO_PLACER_V] in $signal_layers}] \
  "pins placed on [setting IO_PLACER_H] and [setting IO_PLACER_V] (M2 to M7)"

set wrong {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {($supply && $layer ne "M9") || (!$supply && $layer ni $signal_layers)} {
        lappend wrong "[$bterm getName] on $layer"
      }
    }
  }
}
verdict port_layers [expr {![llength $wrong]}] "signal pins on M2 to M7, supply pins on M9 [lsort -unique [lrange $wrong 0 5]]"

set supply_top {}
set upper_signal {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer in {M8 M9}} {
        if {$supply} {
          lappend supply_top $layer
        } else {
          lappend upper_signal [$net getName]
        }
      }
    }
  }
}
set supply_top [lsort -unique $supply_top]
verdict supply_layers [expr {$supply_top eq {M8 M9} && ![llength $upper_signal]}] \
  "supply straps on [expr {$supply_top eq "" ? "neither M8 nor M9" : $supply_top}], signal nets there: [llength $upper_signal]"

# SCAN CHAINS
set stitched [expr {![info exists ::env(TXBF_STAGE)] || $::env(TXBF_STAGE) ne "floorplan"}]
set plain [llength [txbf_cells_of DFF*]]
set scan [txbf_cells_of SDFH*]
verdict scan_flops [expr {$plain == 0 && [llength $scan] > 0}] "[llength $scan] SDFH flops, $plain without scan"

# Hold repair puts buffers into the links, so a link is followed through buffers.
proc through_buffers {net} {
  set found [list $net]
  set pending [list $net]
  while {[llength $pending] && [llength $found] < 64} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found $output
        lappend pending $output
      }
    }
  }
  return $found
}

if {$stitched} {
  set on_chain [dict create]
  for {set index 0} {$index < 8} {incr index} {
    set want [expr {$index < 7 ? "core_clk" : "axi_clk"}]
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set problem ""
    set last ""
    while {$net ne "NULL"} {
      set next ""
      set reached [through_buffers $net]
      foreach link $reached {
        foreach iterm [$link getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            if {$next ne ""} {
              set problem "[$net getName] feeds two scan inputs"
            }
            set next [$iterm getInst]
          }
        }
      }
      if {$next eq "" || $problem ne ""} {
        break
      }
      if {[dict exists $on_chain [$next getName]]} {
        set problem "[$next getName] is on two chains"
        break
      }
      dict set on_chain [$next getName] $index
      set clock [txbf_clock_domain [$next findITerm CLK]]
      if {$clock ne $want} {
        set problem "[$next getName] is clocked by $clock"
        break
      }
      incr length
      set last $next
      set net [[$next findITerm QN] getNet]
    }
    set ends 0
    if {$net ne "NULL"} {
      foreach link [through_buffers $net] {
        if {[lsearch -exact [lmap b [$link getBTerms] {$b getName}] "scan_out\[$index\]"] >= 0} {
          set ends 1
        }
      }
    }
    if {$problem eq "" && !$ends} {
      set problem "does not reach scan_out\[$index\]"
    }
    if {$problem eq "" && [txbf_samples_port $last {core_rst_n axi_rst_n}]} {
      set problem "ends on the synchronizer stage [$last getName]"
    }
    verdict scan_chain [expr {$problem eq "" && $length > 0}] "chain $index on $want: $length flops [expr {$problem eq "" ? "" : ", $problem"}]"
  }
  verdict scan_coverage [expr {[dict size $on_chain] == [llength $scan]}] "[dict size $on_chain] of [llength $scan] scan flops on a chain"
}

txbf_finish "floorplan check"
