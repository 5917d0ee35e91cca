source $::env(TXBF_ROOT)/flow/setup.tcl
source $::env(TXBF_ROOT)/flow/scan_chains.tcl

# SCAN ENABLE TREE
# scan_en reaches every scan flop. Left to repair, its 7,733 loads were buffered as a chain up to 65 buffers deep
# (r14), so the tree is built here from the placement, before repair: the loads are cut by recursive bisection into
# groups of nearby pins, each group gets a buffer at its centroid, and the buffers are grouped again, level by level,
# until one root buffer beside the pin drives the level below. Every load then sits the same number of buffers from
# the pin.
proc txbf_bisect {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  # The cut keeps whole groups on each side, so that the groups come out nearly equal in size.
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {round(double($count) * ($groups / 2) / $groups)}]
  return [concat [txbf_bisect [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [txbf_bisect [lrange $sorted $cut end] $size]]
}

set block [ord::get_db_block]
set port [$block findBTerm scan_en]
set port_net [$port getNet]

# The port buffer that the flow put beside the pin becomes the root.
set root ""
set port_loads [$port_net getITerms]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set root [[lindex $port_loads 0] getInst]
  set port_net [[$root findITerm Y] getNet]
}

# BUFFERS OF PLACEMENT
# Timing-driven placement already buffered the net. Its buffers are taken out, and their loads gathered.
set items {}
set buffers {}
set pending [list $port_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lassign [$inst getLocation] x y
      lappend items [list $iterm $x $y]
    }
  }
}
foreach item $items {
  [lindex $item 0] disconnect
}
foreach buffer $buffers {
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
foreach item $items {
  [lindex $item 0] connect $port_net
}
puts "scan enable: [llength $buffers] buffers of placement removed"
set loads [llength $items]
if {$loads < 1000} {
  error "scan enable: only $loads loads on scan_en"
}

# Loads a buffer drives at each level, from the flops up, and its cell
set levels {
  {24 BUFx4_ASAP7_75t_R}
  {12 BUFx8_ASAP7_75t_R}
  {8 BUFx12_ASAP7_75t_R}
}
set level 0
foreach spec $levels {
  lassign $spec size master_name
  set master [[ord::get_db] findMaster $master_name]
  set next {}
  set index 0
  foreach group [txbf_bisect $items $size] {
    set buffer [odb::dbInst_create $block $master scan_enable_buf_${level}_$index]
    set net [odb::dbNet_create $block scan_enable_net_${level}_$index]
    set sx 0
    set sy 0
    foreach item $group {
      lassign $item iterm x y
      $iterm disconnect
      $iterm connect $net
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set x [expr {$sx / [llength $group]}]
    set y [expr {$sy / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts [format "scan enable: level %d, %d buffers (%s) of up to %d loads" $level $index $master_name $size]
  set items $next
  incr level
}

# ROOT BESIDE THE PIN
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
if {$root eq ""} {
  set root [odb::dbInst_create $block $root_master scan_enable_root]
  set net [odb::dbNet_create $block scan_enable_net_root]
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $net
} else {
  $root swapMaster $root_master
  set net $port_net
}
foreach item $items {
  set iterm [lindex $item 0]
  $iterm disconnect
  $iterm connect $net
}
txbf_place_beside $root $port
puts "scan enable: $loads loads, [expr {$level + 1}] buffers deep, root [$root getName] drives [llength $items]"
