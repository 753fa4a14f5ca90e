# Free sites by row, for cells that are placed by script next to cells already placed.
proc free_sites_init {fixed_only} {
  set block [ord::get_db_block]
  set ::rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
  }
  set ::rows [lsort -integer -index 0 $::rows]
  set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set ::row_height [expr {[lindex $::rows 0 4] - [lindex $::rows 0 0]}]

  # spans taken in each row, by row bottom; after global placement only fixed and firm cells count
  set ::taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    if {$fixed_only && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
      dict lappend ::taken $y [list [$box xMin] [$box xMax]]
    }
  }
  dict for {y spans} $::taken {
    dict set ::taken $y [lsort -integer -index 0 $spans]
  }
}

# the free site nearest to a point for a cell of this width, searched in rows ever farther out
proc nearest_site {x y width} {
  set best {}
  set best_distance inf
  foreach window {8 20 60 200} {
    set limit [expr {$window * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach row $::rows {
      lassign $row bottom low high orient
      set dy [expr {abs($bottom + $::row_height / 2 - $y)}]
      if {$dy > $limit || $dy >= $best_distance} continue
      set gaps {}
      set start $low
      if {[dict exists $::taken $bottom]} {
        foreach span [dict get $::taken $bottom] {
          lassign $span taken_low taken_high
          if {$taken_high <= $start || $taken_low >= $high} continue
          lappend gaps [list $start [expr {min($taken_low, $high)}]]
          set start [expr {max($start, $taken_high)}]
        }
      }
      lappend gaps [list $start $high]
      foreach gap $gaps {
        lassign $gap gap_low gap_high
        set gap_low [expr {$low + int(ceil(double($gap_low - $low) / $::site_width)) * $::site_width}]
        if {$gap_high - $gap_low < $width} continue
        set left [expr {$x - $width / 2}]
        set left [expr {$low + int(round(double($left - $low) / $::site_width)) * $::site_width}]
        set left [expr {max($gap_low, min($left, $gap_high - $width))}]
        set distance [expr {abs($left + $width / 2 - $x) + $dy}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $left $bottom $orient]
        }
      }
    }
    if {[llength $best]} {
      return $best
    }
  }
  utl::error FLW 921 "no free site near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}

proc take {x y width} {
  dict lappend ::taken $y [list $x [expr {$x + $width}]]
  dict set ::taken $y [lsort -integer -index 0 [dict get $::taken $y]]
}

