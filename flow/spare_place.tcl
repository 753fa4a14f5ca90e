# Spare groups on a grid over the core at a pitch of at most 20 um, each fixed before global placement
# (specification, Spare cells). A group whose grid point lies under a macro or its halo is dropped from the
# RTL where the other groups still reach every row; one that stays takes the nearest free sites. Slices,
# taps and macros are placed already, so the groups step around them.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid_columns 12
set grid_rows 8
set reach [expr {20.0 * $micron}]
set sample_step [expr {1.0 * $micron}]

# groups of the netlist by grid point
set ::groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_([0-9]+)_([0-9]+))\.} [$inst getName] -> group]} {
    dict lappend ::groups $group $inst
  }
}
dict for {group cells} $::groups {
  if {[llength $cells] != 15} {
    utl::error FLW 920 "spare group $group has [llength $cells] cells, not 15"
  }
}

source [file join [file dirname [info script]] free_sites.tcl]
free_sites_init 0

# grid points, and whether each lies under a macro or its halo, where the rows are cut
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($grid_columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($grid_rows)}]
set points {}
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {int([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {int([$core yMin] + ($grid_row + 0.5) * $pitch_y)}]
    set under 1
    foreach row $::rows {
      lassign $row bottom low high orient top
      if {$x >= $low && $x <= $high && $y >= $bottom && $y <= $top} {
        set under 0
      }
    }
    lappend points [list [format "spare_%02d_%02d" $column $grid_row] $x $y $under]
  }
}

# open points first, then those under macros, each cell at the free site nearest its point, widest first
set sites [open $::env(SPARE_SITES) w]
set ::centres {}
set placed_groups 0
foreach pass {0 1} {
  foreach point $points {
    lassign $point group x y under
    if {$under != $pass} continue
    if {![dict exists $::groups $group]} {
      if {!$under} {
        utl::error FLW 922 "grid point $group is open, but the netlist has no group there"
      }
      continue
    }
    set cells [lsort -decreasing -command {apply {{a b} {
      expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
    }}} [dict get $::groups $group]]
    set box_left inf
    set box_right -inf
    set box_bottom inf
    set box_top -inf
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      lassign [nearest_site $x $y $width] left bottom orient
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      take $left $bottom $width
      puts $sites "[$inst getName] $left $bottom $orient"
      set box_left [expr {min($box_left, $left)}]
      set box_right [expr {max($box_right, $left + $width)}]
      set box_bottom [expr {min($box_bottom, $bottom)}]
      set box_top [expr {max($box_top, $bottom + $::row_height)}]
    }
    dict set ::centres $group [list [expr {($box_left + $box_right) / 2}] [expr {($box_bottom + $box_top) / 2}] $under]
    incr placed_groups
  }
}
close $sites

# Every row is reached if each sample along its middle lies within the reach of a group centre, less half a
# sample step. The reach of a group in a row is a span, so a row is checked by joining spans.
proc uncovered {centres reach step} {
  set misses {}
  foreach row $::rows {
    lassign $row bottom low high
    set y [expr {$bottom + $::row_height / 2}]
    set spans {}
    dict for {group centre} $centres {
      lassign $centre x group_y
      set left_over [expr {$reach - $step / 2 - abs($group_y - $y)}]
      if {$left_over > 0} {
        lappend spans [list [expr {$x - $left_over}] [expr {$x + $left_over}]]
      }
    }
    set covered [expr {double($low)}]
    foreach span [lsort -real -index 0 $spans] {
      lassign $span span_low span_high
      if {$span_low > $covered} break
      set covered [expr {max($covered, $span_high)}]
    }
    if {$covered < $high} {
      lappend misses [list [expr {$covered / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
  return $misses
}

set misses [uncovered $::centres $reach $sample_step]
if {[llength $misses]} {
  utl::error FLW 923 "[llength $misses] rows not reached by a spare group, first at [lindex $misses 0] um"
}

# groups under macros that the others could do without, taken out in turn, for the RTL's list
set kept $::centres
dict for {group centre} $::centres {
  if {![lindex $centre 2]} continue
  set others [dict remove $kept $group]
  if {![llength [uncovered $others $reach $sample_step]]} {
    set kept $others
    utl::warn FLW 924 "spare group $group lies under a macro and the rows are reached without it"
  }
}
utl::info FLW 925 "$placed_groups spare groups fixed, [expr {15 * $placed_groups}] cells, every row within 20 um of a group"
