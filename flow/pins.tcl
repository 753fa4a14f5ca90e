set block [ord::get_db_block]
# The flow sources this file inside a procedure, so what the procedures below share is global.
set ::micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach side {xMin yMin xMax yMax} {
  set ::die_$side [expr {double([$die $side]) / $::micron}]
  set ::core_$side [expr {double([$core $side]) / $::micron}]
}

# port names of a group, buses in ascending bit order
proc ports {args} {
  set names {}
  foreach pattern $args {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$term getName]]} {
        lappend found [$term getName]
      }
    }
    if {![llength $found]} {
      utl::error FLW 911 "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

proc stream {prefix} {
  ports ${prefix}tdata* ${prefix}tvalid ${prefix}tready ${prefix}tlast ${prefix}tuser*
}

# Spans of a core edge between from and to that no macro within 5 um of that edge covers, keeping 2 um off each
# macro. Gaps under 10 um are channels between macros and take no pins.
proc free_spans {edge from to} {
  global core_xMin core_yMin core_xMax core_yMax micron
  set blocked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach side {xMin yMin xMax yMax} {
      set $side [expr {double([$box $side]) / $micron}]
    }
    switch $edge {
      west { set near [expr {$xMin - $core_xMin < 5}]; set span [list $yMin $yMax] }
      east { set near [expr {$core_xMax - $xMax < 5}]; set span [list $yMin $yMax] }
      south { set near [expr {$yMin - $core_yMin < 5}]; set span [list $xMin $xMax] }
      north { set near [expr {$core_yMax - $yMax < 5}]; set span [list $xMin $xMax] }
    }
    if {$near} {
      lappend blocked [list [expr {[lindex $span 0] - 2}] [expr {[lindex $span 1] + 2}]]
    }
  }
  set spans {}
  set start $from
  foreach span [lsort -real -index 0 $blocked] {
    lassign $span low high
    if {$low - $start >= 10} {
      lappend spans [list $start [expr {min($low, $to)}]]
    }
    set start [expr {max($start, $high)}]
  }
  if {$to - $start >= 10} {
    lappend spans [list $start $to]
  }
  return $spans
}

# Places names in order of rising x or y, spread evenly over spans but no further apart than pitch, as a group
# centred in them. Each pin goes on a track of its layer (offset 0.012, pitch 0.048 on M4 and M5).
proc spread {names edge spans pitch} {
  global die_xMin die_yMin die_xMax die_yMax
  set total 0.0
  foreach span $spans {
    set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
  }
  set step [expr {min($pitch, $total / [llength $names])}]
  set offset [expr {($total - $step * [llength $names]) / 2 + $step / 2}]
  if {$edge in {west east}} {
    set layer M4
    set size {0.096 0.024}
  } else {
    set layer M5
    set size {0.024 0.096}
  }
  set last -1
  foreach name $names {
    set along $offset
    foreach span $spans {
      lassign $span low high
      if {$along <= $high - $low} break
      set along [expr {$along - ($high - $low)}]
    }
    set track [expr {round(($low + $along - 0.012) / 0.048)}]
    if {$track <= $last} {
      set track [expr {$last + 1}]
    }
    set last $track
    set position [expr {0.012 + 0.048 * $track}]
    switch $edge {
      west { set location [list [expr {$die_xMin + 0.048}] $position] }
      east { set location [list [expr {$die_xMax - 0.048}] $position] }
      south { set location [list $position [expr {$die_yMin + 0.048}]] }
      north { set location [list $position [expr {$die_yMax - 0.048}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set offset [expr {$offset + $step}]
  }
}

set middle_x [expr {($::core_xMin + $::core_xMax) / 2}]
set middle_y [expr {($::core_yMin + $::core_yMax) / 2}]

# west: ISP stream, centred
set names [lreverse [stream isp_]]
set half [expr {0.24 * [llength $names]}]
spread $names west [list [list [expr {$middle_y - $half}] [expr {$middle_y + $half}]]] 0.48

# east: display pipe, north to south
set names [lreverse [concat [stream pass_] [stream virt_] [stream comp_]]]
spread $names east [free_spans east $::core_yMin $::core_yMax] 0.96

# north: AXI4-Lite and its clock in the west half, mask stream in the east half
set names [concat [ports cfg_clk cfg_rst_n] \
  [ports axil_awaddr* axil_awvalid axil_awready axil_wdata* axil_wstrb* axil_wvalid axil_wready] \
  [ports axil_bresp* axil_bvalid axil_bready axil_araddr* axil_arvalid axil_arready] \
  [ports axil_rdata* axil_rresp* axil_rvalid axil_rready]]
spread $names north [free_spans north $::core_xMin $middle_x] 0.96
spread [stream mask_] north [free_spans north $middle_x $::core_xMax] 0.96

# south: clock, resets and scan between the feature groups, clk in the middle
set names [ports scan_in* rst_n clk scan_en scan_out*]
set half [expr {0.24 * [llength $names]}]
spread $names south [list [list [expr {$middle_x - $half}] [expr {$middle_x + $half}]]] 0.48

set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set pins [$term getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 912 "ports without a place: $unplaced"
}
