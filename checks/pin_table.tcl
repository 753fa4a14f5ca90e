# every signal pin's layer and shape in um, and the die, from a DEF: LAYOUT_DEF, LAYOUT_LEFS and PIN_TABLE
# in the environment
foreach name {LAYOUT_DEF LAYOUT_LEFS PIN_TABLE} {
  if {![info exists ::env($name)]} {
    puts "FAIL pin table: $name is not set"
    exit 1
  }
}
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {value} {
  format %.3f [expr {double($value) / $::micron}]
}

set lines {}
set die [$block getDieArea]
lappend lines [join [list die - [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \t]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend lines [join [list [$bterm getName] [[$box getTechLayer] getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
    }
  }
}
set file [open $::env(PIN_TABLE) w]
puts $file [join [lsort $lines] \n]
close $file
puts "FIGURE pin_shapes [expr {[llength $lines] - 1}]"
