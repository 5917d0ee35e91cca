set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# READ THE TABLE
set file [open $::env(TXBF_PIN_TABLE)]
set lines [split [string trimright [read $file] \n] \n]
close $file

set problems {}
if {![regexp {at (\d+) DBU per um} [lindex $lines 0] -> units] || $units != [$block getDbUnitsPerMicron]} {
  lappend problems "line 1 does not give the database's [$block getDbUnitsPerMicron] DBU per um"
}
if {[lindex $lines 1] ne [join {name layer xlo ylo xhi yhi status} \t]} {
  lappend problems "line 2 is not the header"
}

set table [dict create]
set number 2
foreach line [lrange $lines 2 end] {
  incr number
  if {![regexp {^([^\t]+)\t(\w+)\t(-?\d+)\t(-?\d+)\t(-?\d+)\t(-?\d+)\t\w+$} $line -> name layer xlo ylo xhi yhi]
      || $xlo >= $xhi || $ylo >= $yhi || [dict exists $table $name]} {
    lappend problems "line $number does not parse: $line"
    continue
  }
  dict set table $name [list $layer $xlo $ylo $xhi $yhi]
}

# MATCH PORTS
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
    if {![dict exists $table [$bterm getName]]} {
      lappend problems "port [$bterm getName] is not in the table"
    }
  }
}
foreach name [dict keys $table] {
  if {$name ni $ports} {
    lappend problems "table pin $name is not a port of [$block getName]"
  } elseif {[$tech findLayer [lindex [dict get $table $name] 0]] eq "NULL"} {
    lappend problems "table pin $name is on [lindex [dict get $table $name] 0], which the technology lacks"
  }
}

if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "pin table $::env(TXBF_PIN_TABLE): $problem"
  }
  error "pin table $::env(TXBF_PIN_TABLE) does not match the design, no pin placed"
}

# PLACE PINS
# FIRM is the database's name for the DEF status FIXED.
dict for {name shape} $table {
  lassign $shape layer xlo ylo xhi yhi
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $xlo $ylo $xhi $yhi
  $bpin setPlacementStatus FIRM
}
puts "pin table: [dict size $table] pins fixed from $::env(TXBF_PIN_TABLE)"
