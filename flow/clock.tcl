source $::env(TXBF_ROOT)/flow/setup.tcl
source $::env(TXBF_ROOT)/flow/clock_network.tcl
source $::env(TXBF_ROOT)/flow/scan_chains.tcl
set block [ord::get_db_block]

# MACRO CLOCK PINS
# Each macro is clocked from the branch above the leaf of the nearest ungated core_clk register, through a buffer of
# its own that is a twin of that leaf's driver and stands beside it, so that the macro is clocked with its neighbors.
# A leaf qualifies only if buffers alone lead from it back to the port, since the macros' clock is never gated.
# The macro's clock pin (about 25 fF) is not hung on the leaf itself: on a BUFx4 leaf of about 20 registers it
# raised the leaf's slew at SS from about 42 to 123 ps (design review U3), and r08's routed block had 38 register
# clock pins at 147 ps at TT, over the specification's 60 ps.
proc txbf_ungated_leaf {net port} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    if {[txbf_port_of $net] eq $port} {
      return [expr {$depth > 0}]
    }
    set driver [txbf_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaves {}
set macro_buffers [dict create]
foreach inst [txbf_cells_of SDFH*] {
  set net [[$inst findITerm CLK] getNet]
  if {[txbf_ungated_leaf $net core_clk]} {
    lappend leaves [list $inst $net]
  }
}
dict for {name port_net} $::txbf_macro_clock {
  set macro [txbf_macro $name]
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf inst net
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf net of core_clk for $name"
  }
  set leaf_driver [[txbf_driver $best] getInst]
  set branch [[$leaf_driver findITerm A] getNet]
  set index [dict size $macro_buffers]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] macro_clkbuf_$index]
  set net [odb::dbNet_create $block macro_clknet_$index]
  $net setSigType CLOCK
  lassign [$leaf_driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $pin connect $net
  dict set macro_buffers $name [$buffer getName]
  puts [format "clock: %s clk by %s (%s) from %s, beside the driver of %s, %.1f um from its nearest register" \
    $name [$buffer getName] [[$leaf_driver getMaster] getName] [$branch getName] [$best getName] [txbf_um $best_distance]]
}
global_connect
puts "clock: [txbf_lvt_clock_network {core_clk axi_clk}] clock network cells swapped to LVT"

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival, which only exists once the tree is built,
# so the constraints are read again before the trees are balanced and timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(TXBF_SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE OF THE TWO TREES
# axi_clk clocks a few hundred registers and core_clk several thousand, so the axi_clk tree comes out shorter.
# Buffers at its root delay it to the core_clk tree's mean arrival, since paths between the two clocks are timed with both.
# insert_buffer appends the same number to both names, so the buffer and its net get different stems: a cell that bears a
# net's name stops every reader of the written netlist.
proc txbf_mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no register arrivals for $clock"
  }
  return [expr {$total / $count}]
}

# The axi_clk tree is balanced against the core_clk flip-flops that exchange data with it, not against the whole tree.
# In r14 the leaf balance raised the core_clk mean by 30 ps on estimates and the axi_clk tree followed it, while the
# u_regs registers that capture the AXI requests sat just above the balance floor and kept their arrival, so the
# crossing from u_axi/req_addr to u_regs/ru_read lost 13.6 ps of setup at SS.
proc txbf_crossing_mean {} {
  set pins [dict create]
  foreach path [find_timing_paths -from [get_clocks axi_clk] -to [get_clocks core_clk] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [$path pin]]
    if {[string match SDF* [get_property $cell ref_name]]} {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
          dict set pins [get_full_name $pin] $pin
        }
      }
    }
  }
  foreach path [find_timing_paths -from [get_clocks core_clk] -to [get_clocks axi_clk] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[string match SDF* [get_property [get_cells -of_objects $start] ref_name]]} {
      dict set pins [get_full_name $start] $start
    }
  }
  # The searches above leave filtered arrivals behind, so an unfiltered search runs before the arrivals are read.
  find_timing_paths -path_delay max -group_path_count 1
  set total 0.0
  set count 0
  foreach pin [dict values $pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no core_clk flip-flop on a path to or from axi_clk"
  }
  puts [format "clock: %d core_clk flip-flops exchange data with axi_clk, mean arrival %.1f ps" $count [expr {$total / $count}]]
  return [expr {$total / $count}]
}

set port [$block findBTerm axi_clk]
lassign [$port getFirstPinLocation] found root_x root_y
# The placement estimate reads the axi_clk tree early: in r08 the routed axi_clk tree came out 27.7 ps later against
# core_clk at SS than it was estimated here, and its worst setup path ran from axi_clk into core_clk. The buffers
# therefore stop with axi_clk estimated 28 ps ahead of core_clk, within one buffer (about 25 ps) above that.
set routing_shift 28.0
proc txbf_balance_axi {port root_x root_y routing_shift} {
  set core_mean [txbf_crossing_mean]
  for {set count 0} {$count < 24} {incr count} {
    set gap [expr {$core_mean - [txbf_mean_arrival axi_clk]}]
    puts [format "clock: axi_clk mean arrival %.1f ps ahead of the core_clk registers that it exchanges data with" $gap]
    if {$gap < 12.0 + $routing_shift} {
      break
    }
    insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [txbf_um $root_x] [expr {[txbf_um $root_y] - 4.0}]] \
      -buffer_name axi_clk_delay_buf -net_name axi_clk_delay_net
    estimate_parasitics -placement
  }
}
txbf_balance_axi $port $root_x $root_y $routing_shift

# FAR REGISTERS OF A LEAF
lassign [txbf_split_far_leaves $::env(TXBF_CLOCK_SLEW)] split upsized
puts "clock: $split leaves split, $upsized leaf drivers upsized"
puts "clock: [txbf_centre_leaf_drivers 10.0] leaf drivers moved to their registers"
estimate_parasitics -placement

# LEAF BALANCE OF core_clk
puts "clock: [txbf_balance_leaves core_clk $::env(TXBF_CLOCK_WINDOW) 4] leaf delay buffers"

# MACRO CLOCK PINS IN THE WINDOW
# Each macro clock buffer is a twin of its leaf's driver but drives a single 25 fF pin, and in r14 the macros of store
# slices 0 and 1 arrived up to 10.6 ps after the latest flip-flop on sign-off's parasitics, which set the tree's skew.
# A macro whose pin arrives less than TXBF_MACRO_LEAD ahead of the flip-flops' late end gets its buffer a size up, up to
# BUFx16f. Hanging the buffer one stage higher on the branch was tried on r14's placement: the added load on the upper
# branch delayed the other macro of the pair by 47 ps on estimates, so the buffers are only resized.
puts "clock: [txbf_macro_lead core_clk $macro_buffers $::env(TXBF_MACRO_LEAD) 4] macro clock buffer changes"
read_sdc $::env(TXBF_SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
txbf_balance_axi $port $root_x $root_y $routing_shift

# SCAN CHAINS IN LEAF ORDER
# In r09, 3,154 of the 5,573 hold buffers after the tree sat on scan links between registers of different leaves.
# The chains are stitched again, leaf by leaf, before hold repair.
set domains [txbf_scan_domains]
set core [txbf_split [txbf_leaf_order [dict get $domains core_clk]] 7]
txbf_stitch [concat $core [list [txbf_leaf_order [dict get $domains axi_clk]]]]
global_connect
estimate_parasitics -placement

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so scan_mode reached its loads straight from the port in r11,
# and the ECO round then added the buffer on the routed block (the only cell that its trial on r11 changed). Every
# input whose net reaches a cell other than a buffer gets one here, beside its pin, before timing repair.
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
    puts "clock: buffer added at input [$bterm getName]"
  }
}
global_connect
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
