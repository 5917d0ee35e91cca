read_db $::env(VIEW_DB)
set out $::env(VIEW_DIR)
set block [ord::get_db_block]
set die [$block getDieArea]

# PINS AS PLACED
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend rows [join [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    }
  }
}
set pins [open $out/txbf_pins.tsv w]
puts $pins "# die [$die xMin] [$die yMin] [$die xMax] [$die yMax] nm"
puts $pins [join [lsort -dictionary $rows] \n]
close $pins

# ABSTRACT
# The SoC may route over the block on M8 and M9 only, so M1 to M7 are blocked over the whole die and M8 and M9
# keep the obstructions of the power grid as drawn.
set plain $::env(VIEW_WORK)/txbf_shapes.lef
write_abstract_lef $plain
set file [open $plain]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
set end [string last "\n  END\nEND txbf\n" $text]
if {$start < 0 || $end < $start} {
  error "views: no obstruction section in $plain"
}
set head [string range $text 0 $start]
set shapes [string range $text [expr {$start + 7}] $end]
set tail [string range $text [expr {$end + 16}] end]

set width [expr {double([$die dx]) / [$block getDefUnits]}]
set height [expr {double([$die dy]) / [$block getDefUnits]}]
set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  append obstructions "    LAYER $layer ;\n      RECT 0 0 $width $height ;\n"
}
set keep 0
foreach line [split $shapes \n] {
  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    set keep [expr {$layer in {M8 M9}}]
  }
  if {$keep} {
    append obstructions $line \n
  }
}
append obstructions "  END\n"

set file [open $out/txbf.lef w]
puts -nonewline $file "$head${obstructions}END txbf\n$tail"
close $file
