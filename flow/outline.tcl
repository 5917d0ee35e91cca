source $::env(TXBF_ROOT)/flow/setup.tcl
read_db $::env(TXBF_DB)

# AREA AFTER SCAN AND TAPS
set cells 0.0
set macros 0.0
set scan 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[txbf_um [$master getWidth]] * [txbf_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
    continue
  }
  set cells [expr {$cells + $area}]

  # The floorplan gives every load of a tie cell its own tie.
  if {[string match TIE* [$master getName]]} {
    set loads 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
      }
    }
    set cells [expr {$cells + ($loads - 1) * $area}]
    continue
  }
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> size flavor]} {
    set twin [[ord::get_db] findMaster SDFH${size}_ASAP7_75t_$flavor]
    set scan [expr {$scan + ([txbf_um [$twin getWidth]] - [txbf_um [$master getWidth]]) * [txbf_um [$master getHeight]]}]
  }
}

# The outline is 1.6:1 with the core inset by eight rows. Taps and endcaps are estimated from the
# tapcell pattern: two endcaps a row segment, six segments in each row beside the macros, and one tap
# per 125 um of row.
set target 0.56
set row 0.27
set inset 2.16
set tap_area [expr {0.108 * $row}]
set macro_rows [expr {int(ceil((84.0 + 2 * 1.08) / $row))}]
set taps 0.0
for {set pass 0} {$pass < 5} {incr pass} {
  set needed [expr {($cells + $scan + $macros + $taps) / $target}]
  set height [expr {(5.2 * $inset + sqrt(pow(5.2 * $inset, 2) - 6.4 * (4 * $inset * $inset - $needed))) / 3.2}]
  set rows [expr {int(ceil(($height - 2 * $inset) / $row))}]
  set core_width [expr {1.6 * ($rows * $row + 2 * $inset) - 2 * $inset}]
  set endcaps [expr {2 * ($rows - $macro_rows) + 12 * $macro_rows}]
  set taps [expr {($endcaps + $rows * $core_width / 125.0) * $tap_area}]
}
set die_height [expr {$rows * $row + 2 * $inset}]
set die_width [expr {1.6 * $die_height}]
set core_area [expr {$rows * $row * $core_width}]

puts [format "cells %.0f um2, scan swap +%.0f um2, taps and endcaps %.0f um2, macros %.0f um2" $cells $scan $taps $macros]
puts [format "core %.3f x %.3f um (%.0f um2), utilization %.1f%%" $core_width [expr {$rows * $row}] $core_area \
  [expr {100 * ($cells + $scan + $macros + $taps) / $core_area}]]
puts [format "TXBF_DIE_WIDTH = %.3f" $die_width]
puts [format "TXBF_DIE_HEIGHT = %.3f" $die_height]
