# supply pins of the cells that placement added
global_connect

# port buffers
# The input and output buffers of the ports are kept out of later repairs, which otherwise remove one
# now and then and leave a port wired straight to logic. An input that the port buffering passed over
# gets its buffer here.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set loads {}
  set held {}
  set buffered 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set buffered 1
    }
    if {[$inst isDoNotTouch]} {
      lappend held $inst
    }
    lappend loads [get_pins [string map {\\ \\\\} [$inst getName]]/[[$iterm getMTerm] getName]]
  }
  if {$buffered || ![llength $loads] || [llength [get_clocks -quiet [$bterm getName]]]} continue
  # slice registers are held, and let go only while their input gets the buffer
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $loads \
    -location [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]] \
    -buffer_name port_buffer_$name -net_name port_$name
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  utl::info FLW 942 "[$bterm getName] buffered"
}

set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
utl::info FLW 941 "$kept port buffers kept"
