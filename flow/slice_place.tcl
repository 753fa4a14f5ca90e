set block [ord::get_db_block]
# the flow sources this file inside a procedure, so what the procedures below share is global
set micron [$block getDbUnitsPerMicron]
set site_list $::env(SLICE_SITES)

# share of the core width given to the array, west of the mask post and blender
set array_west 0.06
set array_east 0.78
set macro_clearance 3.0

set core [$block getCoreArea]
set ::core_left [$core xMin]
set core_right [$core xMax]
set core_width [expr {$core_right - $::core_left}]

# the array stands between the macros on the south edge and those on the north edge
set south_top [$core yMin]
set north_bottom [$core yMax]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < $core_middle} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set region_bottom [expr {$south_top + int($macro_clearance * $micron)}]
set region_top [expr {$north_bottom - int($macro_clearance * $micron)}]
set region_left [expr {$::core_left + int($array_west * $core_width)}]
set region_right [expr {$::core_left + int($array_east * $core_width)}]

# rows inside the region, south to north
set ::rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $region_bottom && [$box yMax] <= $region_top} {
    lappend ::rows [list [$box yMin] [$row getOrient] [$row getSite]]
  }
}
set ::rows [lsort -integer -index 0 $::rows]
set ::site_width [[lindex $::rows 0 2] getWidth]

# cells already placed (taps), per row, to step around
set ::occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_x {y x width} {
  if {![dict exists $::occupied $y]} {
    return $x
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [dict get $::occupied $y] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {int(ceil(double($high) / $::site_width)) * $::site_width}]
        set moved 1
      }
    }
  }
  return $x
}

# the netlist escapes brackets that are part of a register's name
proc flop {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "slice placement: no register $name"
  }
  return $inst
}

set ::sites [open $site_list w]
proc put {inst x row_index} {
  lassign [lindex $::rows $row_index] y orientation
  set width [[$inst getMaster] getWidth]
  set x [expr {$::core_left + int(round(double($x - $::core_left) / $::site_width)) * $::site_width}]
  set x [free_x $y $x $width]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  dict lappend ::occupied $y [list $x [expr {$x + $width}]]
  puts $::sites "[$inst getName] $x $y $orientation"
}

# Each column is a stripe; the accumulator sits at its south end, next to the requantizer, and each processing
# element is a band above it. In a band every weight bit is a vertical slice of its 18 slots topped by its window
# bit, so the tap select of that bit lies beside its registers.
set columns 0
while {![catch {flop "array.column\[$columns\].unit.window\[0\]\$_DFF_P_"}]} {
  incr columns
}
if {$columns == 0} {
  error "slice placement: no array columns found"
}
set stripe_width [expr {($region_right - $region_left) / $columns}]
set slot_count 18
set accumulator_rows 4
set band_rows [expr {([llength $::rows] - $accumulator_rows - 1) / 8}]
if {$band_rows < $slot_count + 1} {
  error "slice placement: [llength $::rows] rows leave $band_rows a band, fewer than [expr {$slot_count + 1}]"
}

set placed 0
for {set column 0} {$column < $columns} {incr column} {
  set prefix "array.column\[$column\].unit"
  set stripe_left [expr {$region_left + $column * $stripe_width}]
  set bit_pitch [expr {$stripe_width / 8}]

  for {set bit 0} {$bit < 32} {incr bit} {
    set x [expr {$stripe_left + ($bit % 8) * $bit_pitch}]
    put [flop "$prefix.acc\[$bit\]\$_DFF_P_"] $x [expr {$bit / 8}]
    incr placed
  }

  for {set element 0} {$element < 8} {incr element} {
    set band_bottom [expr {$accumulator_rows + 1 + $element * $band_rows}]
    for {set bit 0} {$bit < 8} {incr bit} {
      set x [expr {$stripe_left + $bit * $bit_pitch}]
      for {set slot 0} {$slot < $slot_count} {incr slot} {
        put [flop "$prefix.pe\[$element\].element.slot\[$slot\].held\[$bit\]\$_DFF_P_"] $x [expr {$band_bottom + $slot}]
        incr placed
      }
      put [flop "$prefix.window\[[expr {8 * $element + $bit}]\]\$_DFF_P_"] $x [expr {$band_bottom + $slot_count}]
      incr placed
    }
  }
}
close $::sites
puts "slice placement: $placed registers of $columns columns fixed, stripes [format %.2f [expr {double($stripe_width) / $micron}]] um wide"
