# Sourced twice in the floorplan step: before initialize_floorplan it turns the utilization into an outline, and
# once the rows exist it places the macros.
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc snap {value step} {
  expr {round(ceil($value / $step - 1e-9)) * $step}
}

if {![llength [$block getRows]]} {
  # Spare groups and revision pairs are held before the flow's tie repair, which would otherwise give each
  # load a tie of its own, and before any repair that could remove cells whose outputs are open.
  set held 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_[0-9]+\.|^regs\.metal_id\.} [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr held
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        $net setDoNotTouch 1
      }
    }
  }
  utl::info FLW 905 "$held spare and revision cells held with their ties"

  # design area, with every flop counted as its scan twin, but the spare flops, which stay plain
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^spare_} [$inst getName]] && [regsub {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] {SDF\1\2} twin]} {
      set master [$db findMaster $twin]
      if {$master eq "NULL"} {
        utl::error FLW 901 "no scan twin $twin"
      }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # core of that area at the utilization, width over height 1 / CORE_ASPECT_RATIO, unless the outline is fixed
  if {[info exists ::env(CORE_WIDTH)] && [info exists ::env(CORE_HEIGHT)]} {
    set width $::env(CORE_WIDTH)
    set height $::env(CORE_HEIGHT)
  } else {
    set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
    set height [snap [expr {sqrt($core_area * $::env(CORE_ASPECT_RATIO))}] 0.54]
    set width [snap [expr {$core_area / $height}] 0.216]
  }
  set margin $::env(CORE_MARGIN)
  set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
  set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
  unset ::env(CORE_UTILIZATION)
  utl::info FLW 902 [format "cells %.1f um2 with scan, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / $width / $height}]]
  return
}

# macro sets by master and instance name, in index order
proc macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 903 "expected $count $master matching $pattern, found [llength $found]"
  }
  lsort -dictionary $found
}

set features [macros fakeram_256x64 *feature* 8]
set weights [macros fakeram_256x64 *weight* 3]
set regfiles [macros fakeregfile_64x64 * 3]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni [concat $features $weights $regfiles]} {
    utl::error FLW 904 "macro [$inst getName] has no place in the floorplan"
  }
}

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set core_width [expr {$core_right - $core_left}]

# The pins lie on M4 along the west edge of R0, at 0.048 + k 0.288 um from the bottom. An origin on the 0.048 um
# grid puts them on the M4 tracks (offset 0.012) in R0 and MY, so MX and R180 are not used.
set channel 8.0
set ram_width 16.72
set ram_height 42.0
set rf_width 8.36
set rf_height 28.0

proc place {name x y orientation} {
  set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# feature banks: south edge, pin edges toward the centre
set pitch [expr {$ram_width + $channel}]
foreach name [lrange $features 0 3] index {0 1 2 3} {
  place $name [expr {$core_left + $index * $pitch}] $core_bottom MY
}
foreach name [lrange $features 4 7] index {0 1 2 3} {
  place $name [expr {$core_right - (4 - $index) * $ram_width - (3 - $index) * $channel}] $core_bottom R0
}

# weight banks: north edge, above the west half of the array, pins east
set ram_top [expr {$core_top - $ram_height}]
set start [expr {$core_left + 0.25 * $core_width}]
foreach name $weights index {0 1 2} {
  place $name [expr {$start + $index * $pitch}] $ram_top MY
}

# mask store and feather line buffer: north-east corner, pins west toward the mask post
set rf_top [expr {$core_top - $rf_height}]
foreach name $regfiles index {0 1 2} {
  place $name [expr {$core_right - (3 - $index) * $rf_width - (2 - $index) * $channel}] $rf_top R0
}
