read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEW_LEF)

set master [[ord::get_db] findMaster txbf]
if {$master eq "NULL"} {
  error "views: no macro txbf in $::env(VIEW_LEF)"
}

# PINS AS READ
set rows {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend rows [join [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    }
  }
}
set pins [open $::env(VIEW_PINS) w]
puts $pins "# die 0 0 [$master getWidth] [$master getHeight] nm"
puts $pins [join [lsort -dictionary $rows] \n]
close $pins

# OBSTRUCTIONS
set rows {}
foreach box [$master getObstructions] {
  lappend rows [join [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}
set obstructions [open $::env(VIEW_OBSTRUCTIONS) w]
puts $obstructions [join [lsort -dictionary $rows] \n]
close $obstructions
