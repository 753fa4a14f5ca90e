# Revision pairs beside the read multiplexer that takes their bits, fixed once global placement has put it
# (specification, Revision field). Each pair stands in one row, high cell west of low cell, so that a
# metal edit of a few microns moves a bit from one to the other.
set block [ord::get_db_block]
source [file join [file dirname [info script]] free_sites.tcl]
free_sites_init 1

set load_x 0.0
set load_y 0.0
set loads 0
for {set bit 0} {$bit < 8} {incr bit} {
  foreach side {high low} {
    set inst [$block findInst "regs.metal_id.bit${bit}_$side"]
    if {$inst eq "NULL"} {
      utl::error FLW 926 "no revision cell regs.metal_id.bit${bit}_$side"
    }
    dict set pair $bit $side $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lassign [[$load getInst] getLocation] x y
          set load_x [expr {$load_x + $x}]
          set load_y [expr {$load_y + $y}]
          incr loads
        }
      }
    }
  }
}
if {$loads < 8} {
  utl::error FLW 927 "the revision bits have $loads loads, fewer than one a bit"
}
set target_x [expr {int($load_x / $loads)}]
set target_y [expr {int($load_y / $loads)}]

for {set bit 0} {$bit < 8} {incr bit} {
  set high [dict get $pair $bit high]
  set low [dict get $pair $bit low]
  set high_width [[$high getMaster] getWidth]
  set width [expr {$high_width + [[$low getMaster] getWidth]}]
  lassign [nearest_site $target_x $target_y $width] left bottom orient
  foreach {inst x} [list $high $left $low [expr {$left + $high_width}]] {
    $inst setOrient $orient
    $inst setLocation $x $bottom
    $inst setPlacementStatus FIRM
  }
  take $left $bottom $width
}
utl::info FLW 928 "8 revision pairs fixed beside their $loads loads at ([expr {$target_x / 1000.0}], [expr {$target_y / 1000.0}]) um"
