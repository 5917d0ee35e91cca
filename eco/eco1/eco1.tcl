source $::env(SCRIPTS_DIR)/load.tcl
load_design release.odb release.sdc
source $::env(TXBF_ROOT)/flow/setup.tcl
set block [ord::get_db_block]

# TIMING VIEW
# The flow's own extraction is read at both corners, of the release here and of the routed edit at the end. The
# functional mode is timed as sign-off times it, with scan enable held low, so the flow's free scan enable is dropped
# before the constraints are read.
unset -nocomplain ::env(TXBF_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(TXBF_SDC_FUNC)
set_propagated_clock [all_clocks]
proc eco1_slack {title spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  foreach corner {slow fast} label {SS FF} {
    puts [format "eco1: %s, %s setup %.1f ps, hold %.1f ps" $title $label \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}
eco1_slack "release" $::env(TXBF_RELEASE_SPEF)

# NETLIST WALKS
proc eco1_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

proc eco1_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Walks back through buffers and inverters to the cell that makes a value. Returns that cell's name (or the net's,
# where nothing drives it) and whether the value arrives inverted, a QN output counting as one inversion.
proc eco1_origin {net} {
  set inverted 0
  while {1} {
    set driver [txbf_driver $net]
    if {$driver eq ""} {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    if {[eco1_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      if {[[$driver getMTerm] getName] eq "QN"} {
        set inverted [expr {!$inverted}]
      }
      return [list [$inst getName] $inverted]
    }
  }
}

# Input pins that a net reaches through buffers
proc eco1_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[eco1_buffer $inst]} {
      lappend found {*}[eco1_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Nets joined to a net by buffers, from the driver of the first buffer on
proc eco1_buffer_tree {net} {
  while {[set driver [txbf_driver $net]] ne "" && [eco1_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set tree {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend tree $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [eco1_buffer [$iterm getInst]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $tree
}

# Combinational cells of a scope that feed the given pins, back to the registers
proc eco1_cone {iterms scope} {
  set cone [dict create]
  set pending $iterms
  while {[llength $pending]} {
    set net [[lindex $pending end] getNet]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [set driver [txbf_driver $net]] eq ""} {
      continue
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $cone $name] || ![string equal -length [string length $scope] $scope $name] ||
        [eco1_sequential $inst]} {
      continue
    }
    dict set cone $name $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend pending $input
      }
    }
  }
  return $cone
}

proc eco1_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco1_pin_names {iterms scope} {
  set names {}
  foreach iterm $iterms {
    lappend names [string range [[$iterm getInst] getName] [string length $scope] end]/[[$iterm getMTerm] getName]
  }
  return [lsort $names]
}

proc eco1_output {cell} {
  return [[$cell findITerm Y] getNet]
}

# The one pin that a net reaches through buffers, which must be the given pin of the given kind of cell
proc eco1_only_load {net master pin} {
  set loads [eco1_loads $net]
  set load [lindex $loads 0]
  if {[llength $loads] != 1 || [[$load getMTerm] getName] ne $pin ||
      ![string match $master [[[$load getInst] getMaster] getName]]} {
    error "eco1: [$net getName] drives {[eco1_pin_names $loads {}]}, not one $master at pin $pin"
  }
  return $load
}

proc eco1_expect {what found planned} {
  if {[lsort $found] ne [lsort $planned]} {
    error "eco1: $what is {$found}, the plan has {$planned}"
  }
  puts "eco1: $what {$found} as planned"
}

# REGISTERS
# The names the database holds escape the brackets.
set registers [dict create]
set scopes [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*/)?(decoded_count|dropped_count|execute_select|ack_rdata)\\?\[(\d+)\\?\]} [$inst getName] \
        -> scope stem bit] && [eco1_sequential $inst]} {
    dict set registers $stem $bit $inst
    dict set scopes $scope 1
  }
}
if {[dict size $scopes] != 1} {
  error "eco1: the registers lie in [dict size $scopes] scopes ([dict keys $scopes])"
}
set scope [lindex [dict keys $scopes] 0]
foreach {stem width} {decoded_count 16 dropped_count 16 execute_select 4 ack_rdata 32} {
  if {![dict exists $registers $stem] || [dict size [dict get $registers $stem]] != $width} {
    error "eco1: $width registers of $stem expected"
  }
}
proc eco1_register {stem bit} {
  return [dict get $::registers $stem $bit]
}

# COUNT CHAINS
# The pulse of each count is the register block's input of the same name in the RTL. Pins of the count's own
# logic on the inverted pulse move to the gated step, and those on the pulse itself to its inverse.
set plan {
  decoded_count {pulse fb_decoded inverted {_4422_/E _4459_/C _4468_/B} true {_4465_/B} pairs {_4423_ _4424_}}
  dropped_count {pulse fb_dropped inverted {_4473_/C _4500_/B _4508_/A1 _4510_/B _4513_/A1 _4515_/B} true {}
                 pairs {_4471_ _4472_}}
}
set chains [dict create]
dict for {count planned} $plan {
  set d_pins {}
  set qn [dict create]
  for {set bit 0} {$bit < 16} {incr bit} {
    set flop [eco1_register $count $bit]
    lappend d_pins [$flop findITerm D]
    set output [$flop findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      error "eco1: [$flop getName] has no QN net"
    }
    dict set qn $bit [$output getNet]
  }
  set cone [eco1_cone $d_pins $scope]

  set pulse [$block findNet [dict get $planned pulse]]
  if {$pulse eq "NULL"} {
    error "eco1: no net [dict get $planned pulse]"
  }
  set true_pins {}
  set inverters {}
  foreach iterm [eco1_loads [lindex [eco1_buffer_tree $pulse] 0]] {
    set inst [$iterm getInst]
    if {![dict exists $cone [$inst getName]]} {
      continue
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      lappend inverters $inst
    } else {
      lappend true_pins $iterm
    }
  }
  if {[llength $inverters] != 1} {
    error "eco1: $count has [llength $inverters] inverters of [$pulse getName] in its logic"
  }
  set inverter [lindex $inverters 0]
  set inverted_pins {}
  foreach iterm [eco1_loads [[$inverter findITerm Y] getNet]] {
    if {[dict exists $cone [[$iterm getInst] getName]]} {
      lappend inverted_pins $iterm
    }
  }
  eco1_expect "$count pins on the inverted pulse" [eco1_pin_names $inverted_pins $scope] [dict get $planned inverted]
  eco1_expect "$count pins on the pulse" [eco1_pin_names $true_pins $scope] [dict get $planned true]

  # Two-input ORs of the chain over flip-flop outputs alone
  set pairs {}
  set paired {}
  dict for {name inst} $cone {
    if {![string match OR2x* [[$inst getMaster] getName]]} {
      continue
    }
    set bits {}
    foreach pin {A B} {
      lassign [eco1_origin [[$inst findITerm $pin] getNet]] origin inverted
      dict for {bit net} $qn {
        if {$inverted && $origin eq [[eco1_register $count $bit] getName]} {
          lappend bits $bit
        }
      }
    }
    if {[llength [lsort -unique $bits]] == 2} {
      lappend pairs $inst
      lappend paired {*}$bits
    }
  }
  set pair_names {}
  foreach inst $pairs {
    lappend pair_names [string range [$inst getName] [string length $scope] end]
  }
  eco1_expect "$count ORs of flip-flop outputs" $pair_names [dict get $planned pairs]
  if {[llength [lsort -unique $paired]] != 4 || 15 in $paired} {
    error "eco1: the ORs of $count cover bits {$paired}"
  }
  set single {}
  for {set bit 0} {$bit < 15} {incr bit} {
    if {$bit ni $paired} {
      lappend single [dict get $qn $bit]
    }
  }
  dict set chains $count [dict create pulse [[$inverter findITerm A] getNet] inverted_pins $inverted_pins \
    true_pins $true_pins pairs $pairs single $single top [dict get $qn 15]]
}

# CONFIG READ TERMS
# Select value 2 reads CONFIG. Select bits 0 and 2 arrive inverted at the decode and bit 1 true.
set select {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend select [[eco1_register execute_select $bit] getName]
}
set wanted [lsort [list [list [lindex $select 0] 1] [list [lindex $select 1] 0] [list [lindex $select 2] 1]]]
set decodes {}
foreach inst [$block getInsts] {
  if {![string match AND3x* [[$inst getMaster] getName]]} {
    continue
  }
  set inputs {}
  foreach pin {A B C} {
    lappend inputs [eco1_origin [[$inst findITerm $pin] getNet]]
  }
  if {[lsort $inputs] eq $wanted} {
    lappend decodes $inst
  }
}
if {[llength $decodes] != 1} {
  error "eco1: [llength $decodes] decodes of select value 2"
}
set decode [lindex $decodes 0]
set term24 [[eco1_only_load [eco1_output $decode] AO21x* B] getInst]
set gate24 [[eco1_only_load [eco1_output $term24] AO32x* B1] getInst]
set select3_inverted [[$gate24 findITerm B2] getNet]
if {[eco1_origin $select3_inverted] ne [list [lindex $select 3] 1]} {
  error "eco1: [$gate24 getName]/B2 is not the inverted select bit 3"
}
if {![dict exists [eco1_cone [list [[eco1_register ack_rdata 24] findITerm D]] $scope] [$gate24 getName]]} {
  error "eco1: [$gate24 getName] does not reach read data bit 24"
}

# The term of FB_STATUS and FB_COUNT in read data bit 25 is an AO32 on dropped count bit 9 in front of an AO222.
set cone25 [eco1_cone [list [[eco1_register ack_rdata 25] findITerm D]] $scope]
set terms25 {}
dict for {name inst} $cone25 {
  if {![string match AO32x* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] &&
        [eco1_origin [$iterm getNet]] eq [list [[eco1_register dropped_count 9] getName] 0]} {
      lappend terms25 $inst
      break
    }
  }
}
if {[llength $terms25] != 1} {
  error "eco1: [llength $terms25] terms of dropped count bit 9 in read data bit 25"
}
set term25 [lindex $terms25 0]
set mux25_pin [eco1_only_load [eco1_output $term25] AO222x* B2]
if {![dict exists $cone25 [[$mux25_pin getInst] getName]]} {
  error "eco1: [[$mux25_pin getInst] getName] does not reach read data bit 25"
}

# Select bit 3 in true polarity is taken from the inverter of its flip-flop output nearest the AO21.
set select3 ""
set nearest 0
lassign [eco1_center $term24] ax ay
foreach net [eco1_buffer_tree $select3_inverted] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match INV* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [eco1_center $inst] x y
    set distance [expr {abs($x - $ax) + abs($y - $ay)}]
    if {$select3 eq "" || $distance < $nearest} {
      set select3 [[$inst findITerm Y] getNet]
      set nearest $distance
    }
  }
}
if {$select3 eq ""} {
  error "eco1: no inverter of select bit 3"
}
set found {}
foreach inst [list $decode $term24 $gate24 $term25 [$mux25_pin getInst]] {
  lappend found [string range [$inst getName] [string length $scope] end]
}
eco1_expect "CONFIG decode, bit 24 terms, bit 25 terms" $found {_3841_ _3842_ _3843_ _3820_ _3821_}

# START OF THE ROUND
# Every wire is fingerprinted before and after, so that a wire that the round changes beyond the edit is seen.
proc eco1_wiring {} {
  set wiring [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set data {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      lappend data [$wire getData $i]
    }
    dict set wiring [$net getName] [zlib crc32 $data]
  }
  return $wiring
}
set wiring [eco1_wiring]
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set nets_before [llength [$block getNets]]

# NETLIST EDIT
set changed [dict create]
set added {}
proc eco1_cell {master name} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco1: cannot create $name ($master)"
  }
  set net [odb::dbNet_create [ord::get_db_block] ${name}_y]
  [$cell findITerm Y] connect $net
  lappend ::added $cell
  dict set ::changed [$net getName] $net
  return $cell
}
proc eco1_connect {cell pin net} {
  [$cell findITerm $pin] connect $net
  dict set ::changed [$net getName] $net
}
proc eco1_move {iterm net} {
  dict set ::changed [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set ::changed [$net getName] $net
}

# A count steps only while its pulse is high and some flip-flop output QN is high, that is, below 65535.
dict for {count chain} $chains {
  set name ${scope}eco1_[lindex [split $count _] 0]
  set single [dict get $chain single]
  set below0 [eco1_cell OR5x1_ASAP7_75t_R ${name}_below0]
  set below1 [eco1_cell OR5x1_ASAP7_75t_R ${name}_below1]
  set below [eco1_cell OR5x1_ASAP7_75t_R ${name}_below]
  foreach pin {A B C D E} net [lrange $single 0 4] {
    eco1_connect $below0 $pin $net
  }
  foreach pin {A B C D E} net [lrange $single 5 9] {
    eco1_connect $below1 $pin $net
  }
  lassign [dict get $chain pairs] pair0 pair1
  foreach pin {A B C D E} net [list [eco1_output $below0] [eco1_output $below1] [eco1_output $pair0] \
                                 [eco1_output $pair1] [lindex $single 10]] {
    eco1_connect $below $pin $net
  }
  set step_n [eco1_cell OAI21x1_ASAP7_75t_R ${name}_step_n]
  eco1_connect $step_n A1 [eco1_output $below]
  eco1_connect $step_n A2 [dict get $chain top]
  eco1_connect $step_n B [dict get $chain pulse]
  foreach iterm [dict get $chain inverted_pins] {
    eco1_move $iterm [eco1_output $step_n]
  }
  if {[llength [dict get $chain true_pins]]} {
    set step [eco1_cell INVx1_ASAP7_75t_R ${name}_step]
    eco1_connect $step A [eco1_output $step_n]
    foreach iterm [dict get $chain true_pins] {
      eco1_move $iterm [eco1_output $step]
    }
  }
}

# Version 2 moves the CONFIG decode from bit 24, whose AO32 masks select bit 3, to the bit 25 term.
eco1_move [$term24 findITerm B] $select3
set config [eco1_cell AO21x1_ASAP7_75t_R ${scope}eco1_config_version]
eco1_connect $config A1 [eco1_output $decode]
eco1_connect $config A2 $select3_inverted
eco1_connect $config B [eco1_output $term25]
eco1_move $mux25_pin [eco1_output $config]

set masters [dict create]
foreach cell $added {
  dict incr masters [[$cell getMaster] getName]
}
puts "eco1: [llength $added] cells added ([join [lsort [dict keys $masters]] {, }])"
dict for {master count} $masters {
  puts "eco1:   $count $master"
}

# PLACEMENT
# Each new cell goes to the free sites nearest the middle of the cells it connects, where only fill stands. Targets
# are set twice, so that new cells that feed each other are counted at their first targets.
set targets [dict create]
foreach round {0 1} {
  foreach cell $added {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $cell} {
          continue
        }
        if {[dict exists $targets [$inst getName]]} {
          lassign [dict get $targets [$inst getName]] x y
        } elseif {[dict exists $existing [$inst getName]]} {
          lassign [eco1_center $inst] x y
        } else {
          continue
        }
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
      }
    }
    dict set targets [$cell getName] [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
  }
}

# Cells within a window of each target
set reach_x [txbf_dbu 15]
set reach_y [txbf_dbu 3]
set windows [dict create]
foreach cell $added {
  lassign [dict get $targets [$cell getName]] x y
  dict set windows [$cell getName] [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] \
    [expr {$y + $reach_y}]]
  dict set near [$cell getName] {}
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict for {name window} $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 &&
        [lsearch -exact $added $inst] < 0} {
      dict lappend near $name $inst
    }
  }
}

# Second-metal wires in each window. The new cells' pins are reached on M2 from above, and every wire that the
# edit leaves alone stays where it is during routing, so a site under few M2 wires of other nets is preferred.
set crossing_cost [txbf_dbu 2]
set wires_near [dict create]
foreach cell $added {
  dict set wires_near [$cell getName] {}
}
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || ([[$via getBottomLayer] getName] ne "M2" && [[$via getTopLayer] getName] ne "M2")} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ne "M2"} {
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      dict for {name window} $windows {
        lassign $window x0 y0 x1 y1
        if {[lindex $box 2] > $x0 && [lindex $box 0] < $x1 && [lindex $box 3] > $y0 && [lindex $box 1] < $y1} {
          dict lappend wires_near $name [list [$net getName] {*}$box]
        }
      }
    }
  }
}

proc eco1_crossings {wires x0 y0 x1 y1} {
  set nets {}
  foreach wire $wires {
    lassign $wire net a b c d
    if {$c > $x0 && $a < $x1 && $d > $y0 && $b < $y1} {
      lappend nets $net
    }
  }
  return [llength [lsort -unique $nets]]
}

# Free spans of each row in the window are the gaps between cells other than fill, new cells included. Each site
# costs its distance from the target and 2 um for each net whose M2 wires cross it.
set taken {}
set fill_removed 0
foreach cell $added {
  set name [$cell getName]
  lassign [dict get $targets $name] tx ty
  lassign [dict get $windows $name] x0 y0 x1 y1
  set width [[$cell getMaster] getWidth]
  set best {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] < $y0 || [$rbox yMax] > $y1 || [$rbox xMax] <= $x0 || [$rbox xMin] >= $x1} {
      continue
    }
    set site [[$row getSite] getWidth]
    set spans {}
    foreach span $taken {
      lassign $span a b c d
      if {$d > [$rbox yMin] && $c < [$rbox yMax]} {
        lappend spans [list $a $b]
      }
    }
    foreach inst [dict get $near $name] {
      set box [$inst getBBox]
      if {[[$inst getMaster] getType] ne "CORE_SPACER" && [$box yMax] > [$rbox yMin] && [$box yMin] < [$rbox yMax]} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
    set row_wires {}
    foreach wire [dict get $wires_near $name] {
      if {[lindex $wire 4] > [$rbox yMin] && [lindex $wire 2] < [$rbox yMax]} {
        lappend row_wires $wire
      }
    }
    set first [expr {[$rbox xMin] + (max($x0 - [$rbox xMin], 0) + $site - 1) / $site * $site}]
    set last [expr {min([$rbox xMax], $x1)}]
    set start $first
    foreach span [concat [lsort -integer -index 0 $spans] [list [list $last $last]]] {
      lassign $span a b
      set end [expr {min($a, $last)}]
      for {set x [expr {[$rbox xMin] + ($start - [$rbox xMin] + $site - 1) / $site * $site}]} \
          {$x + $width <= $end} {incr x $site} {
        set crossings [eco1_crossings $row_wires $x [$rbox yMin] [expr {$x + $width}] [$rbox yMax]]
        set cost [expr {abs($x + $width / 2 - $tx) + abs(([$rbox yMin] + [$rbox yMax]) / 2 - $ty) +
                        $crossing_cost * $crossings}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $x $row $crossings]
        }
      }
      set start [expr {max($start, $b)}]
    }
  }
  if {![llength $best]} {
    error "eco1: no free sites within 15 um of the target of $name"
  }
  lassign $best cost x row crossings
  dict set crossed $name $crossings
  set rbox [$row getBBox]
  foreach inst [dict get $near $name] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_SPACER" && [$box yMin] == [$rbox yMin] &&
        [$box xMax] > $x && [$box xMin] < $x + $width} {
      dict for {other insts} $near {
        dict set near $other [lsearch -all -inline -exact -not $insts $inst]
      }
      odb::dbInst_destroy $inst
      incr fill_removed
    }
  }
  $cell setOrient [$row getOrient]
  $cell setLocation $x [$rbox yMin]
  $cell setPlacementStatus PLACED
  set box [$cell getBBox]
  if {[$box xMin] != $x || [$box yMin] != [$rbox yMin]} {
    error "eco1: $name lies at ([$box xMin], [$box yMin]), not at ($x, [$rbox yMin])"
  }
  lappend taken [list $x [expr {$x + $width}] [$rbox yMin] [$rbox yMax]]
}
puts "eco1: $fill_removed fill cells removed where the new cells stand"

# Only the new cells may move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach cell $added {
  lassign [eco1_center $cell] x y
  lassign [dict get $targets [$cell getName]] tx ty
  puts [format "eco1: %s (%s) at (%.3f, %.3f), %.2f um from the middle of its pins, under M2 wires of %d nets" \
    [$cell getName] [[$cell getMaster] getName] [txbf_um [lindex [$cell getLocation] 0]] \
    [txbf_um [lindex [$cell getLocation] 1]] [txbf_um [expr {abs($x - $tx) + abs($y - $ty)}]] \
    [dict get $crossed [$cell getName]]]
}

proc eco1_moved {} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::existing $name] &&
        [dict get $::existing $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
      lappend moved $name
    }
  }
  return $moved
}
set moved [eco1_moved]
if {[llength $moved]} {
  error "eco1: [llength $moved] existing cells moved or changed in legalization ([lrange $moved 0 9])"
}
global_connect

# WIRES OF THE EDIT
# The nets whose pins changed lose their wires.
set rerouted 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}

# HELD WIRING
# The detailed router rips up and reroutes every wire in a window where it repairs, whatever its net, so the nets
# that the edit leaves alone are held for the round: each wire is detached and kept, and its shapes, the router's
# patches included, stand in as special wiring, which both routers treat as fixed. The wires go back unchanged
# after routing. Their global-route guides are kept aside too, since the detailed router reads the guides of special
# nets and stops on them (DRT-0218), and are put back with the wires. The non-default spacing of held clock nets stands in as obstructions around their shapes on M4
# and above, where no cell has a pin; on M2 and M3 the spacing of the new wires to them is measured afterwards.

# Shapes of a wire: {layer x1 y1 x2 y2} for wires and patches, {via name x y} for vias
proc eco1_shapes {wire} {
  set shapes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set point [$item cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] [$point x] [$point y]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  # Patches are offsets from the last point, on the layer of that point; the path walk leaves them out.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT $::odb::dbWireDecoder_VIA \
                  $::odb::dbWireDecoder_TECH_VIA]} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      set at [$decoder getJunctionId]
      set layer [[$decoder getLayer] getName]
      lappend shapes [list $layer [expr {$x + [$wire getData $at]}] [expr {$y + [$wire getData [expr {$at + 1}]]}] \
        [expr {$x + [$wire getData [expr {$at + 2}]]}] [expr {$y + [$wire getData [expr {$at + 3}]]}]]
    } elseif {$op ni [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                        $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_ITERM $::odb::dbWireDecoder_BTERM \
                        $::odb::dbWireDecoder_RULE]} {
      error "eco1: [[$wire getNet] getName] holds wire code $op, which the held wiring does not copy"
    }
  }
  return $shapes
}

proc eco1_via {name} {
  set via [[ord::get_db_tech] findVia $name]
  if {$via eq "NULL"} {
    set via [[ord::get_db_block] findVia $name]
  }
  if {$via eq "NULL"} {
    error "eco1: no via $name"
  }
  return $via
}

set tech [ord::get_db_tech]
set held [dict create]
set obstructions {}
set ndr_shapes {}

proc eco1_hold {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set shapes 0
  set ::ndr_shapes {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $::changed [$net getName]]} {
      continue
    }
    set rule [$net getNonDefaultRule]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [eco1_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - name x y
        odb::dbSBox_create $swire [eco1_via $name] $x $y NONE
      } else {
        lassign $shape name x1 y1 x2 y2
        set layer [$tech findLayer $name]
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        if {$rule ne "NULL" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
          set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
          lappend ::ndr_shapes [list $name $x1 $y1 $x2 $y2 [$layer_rule getSpacing]]
          if {$extra > 0 && [$layer getRoutingLevel] >= 4} {
            lappend ::obstructions [odb::dbObstruction_create $block $layer [expr {$x1 - $extra}] \
              [expr {$y1 - $extra}] [expr {$x2 + $extra}] [expr {$y2 + $extra}]]
          }
        }
      }
      incr shapes
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    dict set ::held [$net getName] [list $net $wire $swire $guides]
  }
  puts "eco1: [dict size $::held] nets held, $shapes shapes, [llength $::obstructions] obstructions for non-default\
    spacing"
}

proc eco1_guides_back {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper term
    set made [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $made setIsJumper $jumper
    $made setIsConnectedToTerm $term
  }
}

proc eco1_release {} {
  foreach obstruction $::obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set ::obstructions {}
  dict for {name item} $::held {
    lassign $item net wire swire guides
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    eco1_guides_back $net $guides
  }
  set ::held [dict create]
}

# PIN ACCESS
# The release's access points beside the new cells, which have none, stop the router as it writes its access points
# back (a crash in dbITerm::setAccessPoint). Global routing also starts each net at its pins' preferred access
# points, and those that a router run writes for a held net's pins need not be where the next run puts them once that
# net joins the edit (DRT-0218, a guide not connected to a pin, at 0d4099e). The whole catalog is therefore cleared
# before every router run, so that both routers compute pin access for every cell afresh. No shape changes.
set masters_used [dict create]
foreach inst [$block getInsts] {
  dict set masters_used [[$inst getMaster] getName] [$inst getMaster]
}

proc eco1_clear_access {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    $inst setPinAccessIdx -1
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  dict for {name master} $::masters_used {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index [expr {[llength [$mpin getPinAccess]] - 1}]} {$index >= 0} {incr index -1} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
  puts "eco1: pin access of [dict size $::masters_used] masters cleared, [llength [$block getAccessPoints]] access\
    points of the block left"
}

# ROUTING
# Global routing sees only the nets of the edit, and the detailed router routes only them. A held wire that the
# router names in a violation it leaves, or the held nets of a cell whose pin finds no access point (DRT-1231),
# join the edit, lose their wires and are counted apart. The router does not apply the corner spacing rules of M2
# and M3 against special wiring, so with every wire back in place the router's checker is run over the new wires,
# once with them and once without. A marker that only the new wires bring gets a small keep-out in its place, and
# both routers run again from no wires of the edit, up to eight router runs in all. The router also ignores obstructions this
# small, so a keep-out is special wiring of a net of its own, which exists only while the router runs.
source $::env(FASTROUTE_TCL)
set drc_report $::env(REPORTS_DIR)/5_eco1_drc.rpt
set check_report $::env(REPORTS_DIR)/5_eco1_check.rpt
set cleared [dict create]
set keepouts {}

proc eco1_keepouts {} {
  set net [odb::dbNet_create [ord::get_db_block] eco1_keepout]
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach keepout $::keepouts {
    lassign $keepout layer x1 y1 x2 y2
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 NONE
  }
  return $net
}

proc eco1_join {net reason} {
  lassign [dict get $::held [$net getName]] - wire swire guides
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
  odb::dbWire_destroy $wire
  # Global routing gives it guides of its own, so those of release 1.2 are not put back.
  $net clearGuides
  dict unset ::held [$net getName]
  dict set ::changed [$net getName] $net
  dict set ::cleared [$net getName] $reason
  incr ::rerouted
  puts "eco1: [$net getName] joins the edit ($reason)"
}

proc eco1_held_net {name} {
  foreach candidate [list $name [string map {\\ ""} $name]] {
    set net [[ord::get_db_block] findNet $candidate]
    if {$net ne "NULL" && [dict exists $::held [$net getName]]} {
      return $net
    }
  }
  return ""
}

# Markers of the router's checker over a box, each as {type sources layer x1 y1 x2 y2} in database units. The
# checker runs in a session of its own on a copy of the database, because in this session it reads the router's
# last view, in which the held nets are special.
proc eco1_check {box} {
  file delete $::check_report
  set copy $::env(RESULTS_DIR)/5_eco1_check.odb
  write_db $copy
  exec env TXBF_CHECK_DB=$copy TXBF_CHECK_BOX=$box TXBF_CHECK_OUT=$::check_report \
    $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::env(TXBF_ROOT)/eco/eco1/eco1_check.tcl >@ stdout 2>@ stderr
  file delete $copy
  if {![file exists $::check_report]} {
    error "eco1: the router's checker wrote no report"
  }
  set report [open $::check_report]
  set text [read $report]
  close $report
  set markers {}
  set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
  foreach {line type sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
    lappend markers [list [string trim $type] [lsort [split [string trim $sources]]] $layer [txbf_dbu $x1] \
      [txbf_dbu $y1] [txbf_dbu $x2] [txbf_dbu $y2]]
  }
  if {[llength $markers] != [regexp -all {violation type:} $text]} {
    error "eco1: unread lines in $::check_report"
  }
  return $markers
}

# The detailed router keeps its view of the design from its first run in a session. A net that joins the edit goes
# from special to regular wiring, which the router did not follow: it stopped with DRT-0218 on the joined
# host_rdata[12] (0d4099e), while the same database written out and routed in a fresh session passed. New keep-outs
# were not seen either: a second run in one session repeated the first exactly, the markers that the keep-outs stood
# on included. Each router run therefore has a session of its own. When another run is needed, the session writes
# what the round has learnt (the joined nets and their reasons, the keep-outs and the number of the next run) to a
# restart file and ends, and make starts the round again from release 1.2 in a new session, which reads the file,
# deletes it and takes the joined nets into the edit before it routes.
set restart_file $::env(RESULTS_DIR)/5_eco1_restart.tcl
# At 5 runs the round stopped with one marker left (r19), after 15, 2, 3 and 1 of them in the runs before.
set max_attempts 8

proc eco1_restart {attempt} {
  set file [open $::restart_file w]
  puts $file [list set restart_joined $::cleared]
  puts $file [list set restart_keepouts $::keepouts]
  puts $file [list set restart_attempt [expr {$attempt + 1}]]
  close $file
  puts "eco1: router run $attempt ends the session; the round starts again in a new one ($::restart_file)"
  exit 3
}
set first_attempt 1
if {[file exists $restart_file]} {
  source $restart_file
  file delete $restart_file
  foreach {name reason} $restart_joined {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $changed $name]} {
      error "eco1: the restart file names $name, which is no held net of release 1.2"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    dict set changed $name $net
    dict set cleared $name $reason
    incr rerouted
  }
  set keepouts $restart_keepouts
  set first_attempt $restart_attempt
  puts "eco1: new session from router run $first_attempt, [dict size $cleared] held nets joined the edit,\
    [llength $keepouts] keep-outs"
}

for {set attempt $first_attempt} {1} {incr attempt} {
  if {$attempt > $max_attempts} {
    error "eco1: the new wires still need changes after [expr {$attempt - 1}] router runs"
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  eco1_clear_access
  eco1_hold
  set keepout_net [eco1_keepouts]
  global_route -verbose
  file delete $drc_report
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 32 -verbose 1} message]
  set output [utl::teeStringEnd]
  set passes [regexp -all -inline {Number of violations = (\d+)} $output]
  puts "eco1: router run $attempt, violations after each pass: [join [lmap {line count} $passes {set count}] {, }]"
  set joined 0
  if {$failed} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    foreach {line pin} $pins {
      set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $cell]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $cell]]
      }
      if {$inst eq "NULL"} {
        eco1_release
        error "eco1: no cell for the pin $pin without access"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $held [$net getName]]} {
          eco1_join $net "no access point at $pin"
          incr joined
        }
      }
    }
    if {!$joined} {
      eco1_release
      error "eco1: detailed routing stopped ($message)"
    }
  } else {
    set report [open $drc_report]
    set text [read $report]
    close $report
    foreach {line type sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} $text] {
      foreach source [split [string trim $sources]] {
        if {[string match net:* $source] && [set net [eco1_held_net [string range $source 4 end]]] ne ""} {
          eco1_join $net "$type beside the edit"
          incr joined
        }
      }
    }
    # A keep-out that the router cannot keep clear stands where a new wire has no other way, so it goes, and the held
    # wires of its marker join the edit instead.
    set pattern {violation type: [^\n]*\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
    foreach {line sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
      if {"net:eco1_keepout" ni [split [string trim $sources]]} {
        continue
      }
      lassign [lmap value [list $x1 $y1 $x2 $y2] {txbf_dbu $value}] x1 y1 x2 y2
      set kept {}
      foreach keepout $keepouts {
        lassign $keepout klayer a b c d marker_sources
        if {$klayer eq $layer && $c >= $x1 && $a <= $x2 && $d >= $y1 && $b <= $y2} {
          foreach source $marker_sources {
            if {[string match net:* $source] && [set net [eco1_held_net [string range $source 4 end]]] ne ""} {
              eco1_join $net "corner spacing to a new wire where no keep-out fits"
              incr joined
            }
          }
        } else {
          lappend kept $keepout
        }
      }
      set keepouts $kept
    }
  }
  eco1_release
  odb::dbNet_destroy $keepout_net
  if {$joined} {
    puts "eco1: $joined held nets join the edit after router run $attempt"
    eco1_restart $attempt
  } elseif {[regexp {violation type:} $text]} {
    break
  } else {
    # Checker over the new wires, with and without them
    set x1 ""
    dict for {name net} $changed {
      foreach shape [eco1_shapes [$net getWire]] {
        if {[lindex $shape 0] eq "via"} {
          lassign $shape - - a b
          set shape [list - $a $b $a $b]
        }
        lassign $shape - a b c d
        if {$x1 eq ""} {
          lassign [list $a $b $c $d] x1 y1 x2 y2
        }
        lassign [list [expr {min($x1, $a)}] [expr {min($y1, $b)}] [expr {max($x2, $c)}] [expr {max($y2, $d)}]] \
          x1 y1 x2 y2
      }
    }
    set margin [txbf_dbu 1]
    set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    set with [eco1_check $box]
    set wires [dict create]
    dict for {name net} $changed {
      set wire [$net getWire]
      $wire detach
      dict set wires $name $wire
    }
    set without [eco1_check $box]
    dict for {name wire} $wires {
      $wire attach [dict get $changed $name]
    }
    set brought {}
    foreach marker $with {
      if {$marker ni $without} {
        lappend brought $marker
      }
    }
    puts [format "eco1: checker over (%.3f, %.3f) to (%.3f, %.3f) after router run %d: %d markers, %d without the\
      new wires, %d brought by them" {*}[lmap value $box {txbf_um $value}] $attempt [llength $with] \
      [llength $without] [llength $brought]]
    if {![llength $brought]} {
      break
    }
    foreach marker $brought {
      lassign $marker type sources layer a b c d
      puts "eco1:   $type on $layer at ([txbf_um $a], [txbf_um $b]) between $sources"
      lappend keepouts [list $layer [expr {$a - 1}] [expr {$b - 1}] [expr {$c + 1}] [expr {$d + 1}] $sources]
    }
  }
  eco1_restart $attempt
}
dict for {name reason} $cleared {
  puts "eco1: $name rerouted ($reason)"
}
set new_shapes {}
dict for {name net} $changed {
  foreach shape [eco1_shapes [$net getWire]] {
    if {[lindex $shape 0] ne "via"} {
      lappend new_shapes $shape
    }
  }
}
puts "eco1: $rerouted nets rerouted ([llength $added] new, [dict size $cleared] held nets that joined the edit),\
  [llength $keepouts] keep-outs from the checker"

# The router ends after its last pass even with violations left, so they are counted here.
set report [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco1: the router left $violations violations"
if {$violations > 0} {
  error "eco1: the router left $violations violations (see $drc_report)"
}

# Spacing of the new wires to held clock wires under a non-default rule, on every layer
set ndr_close 0
set ndr_nearest ""
foreach shape $new_shapes {
  lassign $shape layer x1 y1 x2 y2
  foreach other $ndr_shapes {
    lassign $other olayer ox1 oy1 ox2 oy2 spacing
    if {$olayer ne $layer} {
      continue
    }
    set dx [expr {max(0, max($ox1 - $x2, $x1 - $ox2))}]
    set dy [expr {max(0, max($oy1 - $y2, $y1 - $oy2))}]
    set gap [expr {max($dx, $dy)}]
    if {$ndr_nearest eq "" || $gap < $ndr_nearest} {
      set ndr_nearest $gap
    }
    if {$gap < $spacing} {
      incr ndr_close
    }
  }
}
puts "eco1: new wire shapes closer to a held clock wire than its non-default spacing: $ndr_close (nearest\
  [expr {$ndr_nearest eq "" ? "none" : [txbf_um $ndr_nearest]}] um)"

# FINISH
filler_placement -prefix ECO1_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
set moved [eco1_moved]
if {[llength $moved]} {
  error "eco1: [llength $moved] existing cells moved or changed ([lrange $moved 0 9])"
}
set fill_added 0
foreach inst [$block getInsts] {
  if {[string match ECO1_FILL_* [$inst getName]]} {
    incr fill_added
  }
}

# SIZE
# A held wire that came back changed, or any other wire that changed beyond the edit, stops the round.
set rewired {}
dict for {name signature} [eco1_wiring] {
  if {[dict exists $changed $name] || ([dict exists $wiring $name] && [dict get $wiring $name] eq $signature)} {
    continue
  }
  lappend rewired $name
}
set removed [expr {[dict size $existing] - ([llength [$block getInsts]] - [llength $added] - $fill_added)}]
puts "eco1: cells added [llength $added], cells removed [expr {$removed - $fill_removed}]"
puts "eco1: fill removed $fill_removed, fill added $fill_added"
puts "eco1: nets added [expr {[llength [$block getNets]] - $nets_before}], nets rerouted $rerouted\
  ([dict size $cleared] of them held nets that joined the edit), other wires changed [llength $rewired]"
puts "eco1: cells moved [llength $moved]"
if {[llength $rewired]} {
  error "eco1: [llength $rewired] wires outside the edit changed ([lrange $rewired 0 9])"
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# SLACK OF THE ROUTED EDIT
# Extraction comes after the database is written, because it drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco1.spef
eco1_slack "after the edit" $::env(RESULTS_DIR)/5_eco1.spef
