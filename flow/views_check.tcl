package require json

set failures 0

proc fail {what} {
  incr ::failures
  puts "FAIL $what"
}

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc finish {} {
  if {$::failures} {
    puts "VIEWS CHECK FAIL ($::failures)"
    exit 1
  }
  puts "VIEWS CHECK PASS"
  exit 0
}

# ports missing, extra or of another direction
proc compare {name expected found} {
  set missing [lmap port [dict keys $expected] { expr {[dict exists $found $port] ? [continue] : $port} }]
  set extra [lmap port [dict keys $found] { expr {[dict exists $expected $port] ? [continue] : $port} }]
  set turned [lmap port [dict keys $expected] {
    expr {[dict exists $found $port] && [dict get $found $port] ne [dict get $expected $port] ? $port : [continue]}
  }]
  if {[llength $missing] || [llength $extra] || [llength $turned]} {
    fail "$name: [llength $missing] ports missing ([lrange $missing 0 4]), [llength $extra] extra\
      ([lrange $extra 0 4]), [llength $turned] of another direction ([lrange $turned 0 4])"
  }
}

# {port direction} from the module header of a netlist written by the router
proc netlist_ports {file} {
  set ports {}
  set netlist [open $file]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
      if {$msb eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    } elseif {[dict size $ports] && [regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $netlist
  return $ports
}

# abstract
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_lef $::env(ABSTRACT_LEF)
set master [[ord::get_db] findMaster hoc]
if {$master eq "NULL"} {
  fail "abstract: no macro hoc in $::env(ABSTRACT_LEF)"
  finish
}
set width [$master getWidth]
set height [$master getHeight]
figure outline_um "[ord::dbu_to_microns $width] x [ord::dbu_to_microns $height]"

set lef_ports {}
set lef_shapes {}
set supply_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr supply_layers $name,[[$box getTechLayer] getName]
      }
    }
    continue
  }
  dict set lef_ports $name [string tolower [$mterm getIoType]]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend lef_shapes $name [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
figure lef_signal_pins [dict size $lef_ports]
figure lef_supply_pin_shapes $supply_layers

# The mesh has straps on M8 and M9 for both nets, and the pins are those straps alone.
foreach net {VDD VSS} {
  foreach layer {M8 M9} {
    if {![dict exists $supply_layers $net,$layer]} {
      fail "abstract: $net has no pin on $layer"
    }
  }
}
foreach key [dict keys $supply_layers] {
  if {[lindex [split $key ,] 1] ni {M8 M9}} {
    fail "abstract: supply pin on [lindex [split $key ,] 1]"
  }
}

# Signals are routed on M1 to M7 and the grid adds M8 and M9, so each of them must be blocked over
# the whole outline.
set blocked {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set blocked [lsort -unique $blocked]
figure lef_blocked_layers $blocked
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $blocked} {
    fail "abstract: $layer is not blocked over the whole outline"
  }
}

# netlists and parasitics
set ports [netlist_ports $::env(NETLIST)]
figure netlist_ports [dict size $ports]
figure netlist_outputs [llength [lsearch -all [dict values $ports] output]]
compare "abstract against netlist" $ports $lef_ports

set supplied [dict merge $ports {VDD inout VSS inout}]
compare "netlist with supply pins against netlist" $supplied [netlist_ports $::env(POWER_NETLIST)]

set spef_ports {}
set spef [open $::env(SPEF_FILE)]
set section ""
while {[gets $spef line] >= 0} {
  if {[string match {\*D_NET *} $line]} break
  if {[regexp {^\*DESIGN\s+"([^"]+)"} $line -> design] && $design ne "hoc"} {
    fail "parasitics: design $design, not hoc"
  }
  if {[regexp {^(\*\S*)} $line -> word]} {
    set section $word
    continue
  }
  if {$section eq "*PORTS" && [regexp {^(\S+)\s+([IOB])} $line -> name direction]} {
    dict set spef_ports $name [dict get {I input O output B inout} $direction]
  }
}
close $spef
figure spef_ports [dict size $spef_ports]
compare "parasitics against netlist" $ports $spef_ports

# pins on their edges, in the order of the pin script
proc matching {names args} {
  set found {}
  foreach pattern $args {
    set some [lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
    if {![llength $some]} {
      fail "pins: no port matches $pattern"
    }
    lappend found {*}$some
  }
  return $found
}

proc stream {names prefix} {
  matching $names ${prefix}tdata* ${prefix}tvalid ${prefix}tready ${prefix}tlast ${prefix}tuser*
}

set names [dict keys $ports]
set config [matching $names cfg_clk cfg_rst_n \
  axil_awaddr* axil_awvalid axil_awready axil_wdata* axil_wstrb* axil_wvalid axil_wready \
  axil_bresp* axil_bvalid axil_bready axil_araddr* axil_arvalid axil_arready \
  axil_rdata* axil_rresp* axil_rvalid axil_rready]
set mask [stream $names mask_]
set edges [dict create \
  west [list M4 [stream $names isp_]] \
  east [list M4 [concat [stream $names pass_] [stream $names virt_] [stream $names comp_]]] \
  north [list M5 [concat $config $mask]] \
  south [list M5 [matching $names scan_in* rst_n clk scan_en scan_out*]]]

set placed {}
dict for {name shapes} $lef_shapes {
  if {[llength $shapes] != 1} {
    fail "pins: $name has [llength $shapes] shapes"
  }
  lassign [lindex $shapes 0] layer xMin yMin xMax yMax
  set edge [expr {$xMin <= 0 ? "west" : $xMax >= $width ? "east" : $yMin <= 0 ? "south" : $yMax >= $height ? "north" : ""}]
  if {$edge eq ""} {
    fail "pins: $name does not reach the outline"
    continue
  }
  set along [expr {$edge in {west east} ? -($yMin + $yMax) / 2 : ($xMin + $xMax) / 2}]
  dict lappend placed $edge [list $name $along $layer]
}
dict for {edge expected} $edges {
  lassign $expected layer order
  set found [lsort -integer -index 1 [expr {[dict exists $placed $edge] ? [dict get $placed $edge] : {}}]]
  figure pins_$edge "[llength $found] on [lsort -unique [lmap pin $found { lindex $pin 2 }]]"
  foreach pin $found {
    if {[lindex $pin 2] ne $layer} {
      fail "pins: [lindex $pin 0] on [lindex $pin 2], where the $edge edge has $layer"
    }
  }
  set sequence [lmap pin $found { lindex $pin 0 }]
  if {$sequence ne $order} {
    for {set index 0} {[lindex $sequence $index] eq [lindex $order $index]} {incr index} {}
    fail "pins: $edge edge holds [llength $sequence] pins where [llength $order] are placed, and from\
      place $index on it has [lrange $sequence $index $index+2] where the pin script puts [lrange $order $index $index+2]"
  }
}

# the configuration pins in the west half of the north edge, the mask stream in the east half
set half [expr {$width / 2}]
foreach pin [expr {[dict exists $placed north] ? [dict get $placed north] : {}}] {
  lassign $pin name along
  if {($name in $config) != ($along < $half)} {
    fail "pins: $name in the wrong half of the north edge"
  }
}

# timing views, one corner each
define_corners ss ff
read_liberty -corner ss $::env(SLOW_LIBERTY)
read_liberty -corner ff $::env(FAST_LIBERTY)
read_liberty -corner ss $::env(SLOW_DRIVER_LIB)
read_liberty -corner ff $::env(FAST_DRIVER_LIB)

# {port direction} of the model, its bus members one by one
proc liberty_ports {cell} {
  set found {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} continue
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set found [$member name] [get_property $member direction]
      }
      $members finish
    } else {
      dict set found [$port name] [get_property $port direction]
    }
  }
  $iterator finish
  return $found
}

# operating conditions
set conditions {ss {SLOW_LIBERTY 0.63 100} ff {FAST_LIBERTY 0.77 0}}
dict for {corner expected} $conditions {
  lassign $expected variable voltage temperature
  set file [open $::env($variable)]
  set header [read $file 4000]
  close $file
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> found_voltage]
      || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $header -> found_temperature]} {
    fail "liberty $corner: no nominal voltage or temperature in its header"
    continue
  }
  figure conditions_$corner "$found_voltage V, $found_temperature C"
  if {abs($found_voltage - $voltage) > 1e-3 || abs($found_temperature - $temperature) > 1e-3} {
    fail "liberty $corner: $found_voltage V and $found_temperature C, where $voltage V and $temperature C are due"
  }
}

foreach corner {ss ff} {
  set cell [get_lib_cells hoc_$corner/hoc]
  if {$cell eq ""} {
    fail "liberty: no cell hoc in library hoc_$corner"
    continue
  }
  set pins($corner) [liberty_ports $cell]
  figure liberty_pins_$corner [dict size $pins($corner)]
  compare "liberty $corner against netlist" $ports $pins($corner)
}
if {![info exists pins(ss)] || ![info exists pins(ff)]} {
  finish
}

# a top with the block alone, timed on the models
# Every port is timed against its own clock with no delay outside, so an output's arrival is the arc from
# the clock pin and an input's required time is the period less the setup time.
set wrapper [file join $::env(CHECK_DIR) views_top.v]
set buses {}
set scalars {}
foreach pin [dict keys $pins(ss)] {
  if {[regexp {^(.+)\[(\d+)\]$} $pin -> name bit]} {
    dict lappend buses $name $bit
  } else {
    lappend scalars $pin
  }
}
set declarations {}
set connections {}
foreach name $scalars {
  lappend declarations "  [dict get $pins(ss) $name] $name;"
  lappend connections ".$name\($name\)"
}
dict for {name bits} $buses {
  set direction [dict get $pins(ss) $name\[[lindex $bits 0]\]]
  lappend declarations "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
  lappend connections ".$name\($name\)"
}
set file [open $wrapper w]
puts $file "module views_top ([join [concat $scalars [dict keys $buses]] {, }]);"
puts $file [join $declarations \n]
puts $file "  hoc block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design views_top

set periods [list clk $::env(CLOCK_PERIOD_PS) cfg_clk [expr {2 * $::env(CLOCK_PERIOD_PS)}]]
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set config_inputs [get_ports {axil_* cfg_rst_n} -filter "direction == input"]
set core_inputs [get_ports * -filter "direction == input && name != clk && name != cfg_clk && name !~ axil_* && name != cfg_rst_n"]
set_input_delay 0 -clock cfg_clk $config_inputs
set_input_delay 0 -clock clk $core_inputs
set_output_delay 0 -clock cfg_clk [get_ports axil_* -filter "direction == output"]
set_output_delay 0 -clock clk [get_ports * -filter "direction == output && name !~ axil_*"]
set_load 10 [all_outputs]

# The clocks are propagated, as at the top after its tree. With ideal clocks the timer takes the model's
# clock tree delay off every arc, and with two corners loaded it takes the slow corner's delay at both.
set_propagated_clock [all_clocks]

# arcs from the clock pins
# The configuration interface and its reset belong to cfg_clk and the streams and the core reset to clk.
# A scan port follows the clock of the register at its end of the chain.
set related {}
foreach name [dict keys $ports] {
  if {$name in {clk cfg_clk}} continue
  set clocks {}
  foreach clock {clk cfg_clk} {
    if {![catch {get_timing_edges -from [get_pins block/$clock] -to [get_pins block/$name]} arcs] && [llength $arcs]} {
      lappend clocks $clock
    }
  }
  dict set related $name $clocks
  if {![llength $clocks]} continue
  if {[llength $clocks] > 1} {
    fail "liberty: $name has arcs from both clocks"
    continue
  }
  set due [expr {[string match axil_* $name] || $name eq "cfg_rst_n" ? "cfg_clk" :
                 [string match scan_* $name] ? $clocks : "clk"}]
  if {$clocks ne $due} {
    fail "liberty: $name has arcs from $clocks, where $due is due"
  }
}
figure ports_without_arcs [llength [lmap {name clocks} $related { expr {[llength $clocks] ? [continue] : $name} }]]

# {endpoint {clock required arrival}} at one corner, from the endpoint report
proc endpoints {corner delay} {
  with_output_to_variable text [list report_checks -corner $corner -path_delay $delay -format end \
    -group_path_count 2000 -endpoint_path_count 1]
  set found {}
  set clock ""
  foreach line [split $text \n] {
    if {[regexp {group (\S+)$} $line -> clock]} continue
    if {[regexp {^(\S+)\s+\([^)]*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+} $line -> endpoint required arrival]} {
      dict set found $endpoint [list $clock $required $arrival]
    }
  }
  return $found
}

foreach corner {ss ff} {
  set late($corner) [endpoints $corner max]
  set early($corner) [endpoints $corner min]
}

# An input needs no arcs where no cell reads it in the netlist. scan_en selects the mode and is held by
# case analysis in each, and the two resets are released through synchronizers, so they have no hold.
set file [open $::env(NETLIST)]
set netlist [read $file]
close $file
set unread [lmap {name direction} $ports {
  expr {$direction eq "input" && [string first "($name)" $netlist] < 0 && [string first " = $name;" $netlist] < 0 ?
    $name : [continue]}
}]
unset netlist
figure unread_inputs "[llength $unread] ($unread)"
set no_setup [concat $unread scan_en]
set no_hold [concat $no_setup rst_n cfg_rst_n]

# clock to output, and setup and hold of the inputs
foreach corner {ss ff} {
  set out_late {}
  set out_early {}
  set setup {}
  set hold {}
  dict for {endpoint times} $late($corner) {
    lassign $times clock required arrival
    if {[regexp {^block/(.+)$} $endpoint -> name]} {
      dict set setup $name [expr {[dict get $periods $clock] - $required}]
    } else {
      dict set out_late $endpoint $arrival
    }
  }
  dict for {endpoint times} $early($corner) {
    lassign $times clock required arrival
    if {[regexp {^block/(.+)$} $endpoint -> name]} {
      dict set hold $name $required
    } else {
      dict set out_early $endpoint $arrival
    }
  }
  foreach {kind values exempt} [list setup $setup $no_setup hold $hold $no_hold] {
    set missing [lmap {name direction} $ports {
      expr {$direction eq "input" && $name ni {clk cfg_clk} && $name ni $exempt && ![dict exists $values $name] ?
        $name : [continue]}
    }]
    if {[llength $missing]} {
      fail "timing $corner: [llength $missing] inputs without a $kind arc ([lrange $missing 0 4])"
    }
  }
  foreach {kind values} [list late $out_late early $out_early] {
    set missing [lmap {name direction} $ports {
      expr {$direction eq "output" && ![dict exists $values $name] ? $name : [continue]}
    }]
    if {[llength $missing]} {
      fail "timing $corner: [llength $missing] outputs without a $kind arc from their clock ([lrange $missing 0 4])"
    }
  }
  set clock_to_output($corner) $out_late
  set clock_to_output_early($corner) $out_early
  foreach {name values} [list clock_to_output_late $out_late clock_to_output_early $out_early \
                              setup $setup hold $hold] {
    if {![dict size $values]} {
      fail "timing $corner: no $name arcs found"
      continue
    }
    lassign [lsort -real -decreasing -stride 2 -index 1 $values] port worst
    figure ${name}_${corner}_ps "[format %.1f $worst] ([dict size $values] ports, worst $port)"
  }
  foreach name {isp_tvalid pass_tvalid axil_wvalid} {
    if {[dict exists $setup $name]} {
      figure setup_${name}_${corner}_ps [format %.1f [dict get $setup $name]]
    }
    if {[dict exists $hold $name]} {
      figure hold_${name}_${corner}_ps [format %.1f [dict get $hold $name]]
    }
  }
}

# the fast view must be faster on every output, late and early
foreach name {clock_to_output clock_to_output_early} {
  set slower 0
  dict for {port ss_arrival} [set ${name}(ss)] {
    if {![dict exists [set ${name}(ff)] $port]} {
      fail "timing: $port has no $name arc in the FF view"
      continue
    }
    set ff_arrival [dict get [set ${name}(ff)] $port]
    if {$ff_arrival >= $ss_arrival} {
      incr slower
      if {$slower <= 5} {
        fail "timing: $port $name $ff_arrival ps at FF, $ss_arrival ps at SS"
      }
    }
  }
  figure ${name}_not_faster_at_ff $slower
}

# sample paths for the record
foreach corner {ss ff} {
  report_checks -corner $corner -path_delay max -to [get_ports comp_tvalid] -format full -digits 1
  report_checks -corner $corner -path_delay max -to [get_pins block/isp_tvalid] -format full -digits 1
  report_checks -corner $corner -path_delay min -to [get_pins block/isp_tvalid] -format full -digits 1
}

# against the flat timing
# The handed-over netlist, parasitics and constraints were timed flat at each corner. The model is timed
# here as the top will time it, with the port environment and the derates of the constraints, because
# its delay arcs carry neither.
proc flat_timing {file} {
  set found {}
  set lines [open $file]
  while {[gets $lines line] >= 0} {
    if {[llength $line] == 3} {
      dict set found [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $lines
  return $found
}

foreach {corner variable} {ss SLOW_FLAT ff FAST_FLAT} {
  if {![file exists $::env($variable)]} {
    fail "flat timing: no $::env($variable)"
    finish
  }
  set flat($corner) [flat_timing $::env($variable)]
}

set file [open $::env(SDC_FILE)]
set constraints [read $file]
close $file
foreach side {early late} {
  foreach kind {cell_delay net_delay} {
    if {![regexp -line "^\\s*set_timing_derate -$side -$kind (\\S+)\\s*$" $constraints -> derate]} {
      fail "constraints: no $side $kind derate in $::env(SDC_FILE)"
      finish
    }
    set_timing_derate -$side -$kind $derate
  }
}
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk cfg_clk}]
set_load 10 [all_inputs]

# The tolerance covers the model's table lookup, and at the named ports also the sign-off run's own
# extraction and choice of reference register.
set tolerance 0.02
set named {comp_tvalid isp_tready mask_tvalid axil_rvalid scan_out[0]}
foreach corner {ss ff} {
  set model [endpoints $corner max]
  set beyond 0
  set largest 0
  foreach {port direction} $ports {
    if {$direction ne "output"} continue
    if {![dict exists $flat($corner) $port] || ![dict exists $model $port]} {
      fail "flat timing $corner: $port is missing in the flat timing or on the model"
      continue
    }
    set arrival [lindex [dict get $model $port] 2]
    set reference [lindex [dict get $flat($corner) $port] 0]
    set difference [expr {$arrival - $reference}]
    if {abs($difference) > abs($largest)} {
      set largest $difference
    }
    if {abs($difference) > $tolerance * $reference} {
      incr beyond
      if {$beyond <= 5} {
        fail "flat timing $corner: clock to $port [format %.1f $arrival] ps on the model,\
          [format %.1f $reference] ps in the flat timing, beyond [expr {round($tolerance * 100)}]%"
      }
    }
    if {$port in $named} {
      figure clock_to_${port}_${corner}_ps \
        "model [format %.1f $arrival], flat [format %.1f $reference], difference [format %+.1f $difference]"
    }
  }
  figure clock_to_output_beyond_tolerance_$corner $beyond
  figure clock_to_output_largest_difference_${corner}_ps [format %+.1f $largest]
}
report_checks -corner ss -path_delay max -to [get_ports comp_tvalid] -format full_clock_expanded -digits 1

# against sign-off
# The sign-off run must have read the GDS and constraints that are handed over, and its setup slack at
# the named ports must match the flat timing's.
proc signoff_slacks {facts} {
  set file [open $facts]
  set found {}
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lrange $fields 0 2] eq {slack max {output setup}}} {
      dict set found [lindex $fields 5] [expr {1000 * [lindex $fields 4]}]
    }
  }
  close $file
  return $found
}

set run $::env(SIGNOFF_RUN)
set report [file join $run report.json]
if {![file exists $report]} {
  fail "sign-off: no $report"
  finish
}
set file [open $report]
set inputs [dict get [json::json2dict [read $file]] inputs]
close $file
# The DEF handed over is looked up by its path, and the constraints by the source that both grades come from.
foreach {pattern hash} [list $::env(DEF_PATH) $::env(DEF_SHA256) *func.sdc $::env(SDC_SHA256)] {
  set read [dict filter $inputs key $pattern]
  if {[dict size $read] != 1} {
    fail "sign-off: $report names [dict size $read] inputs like $pattern"
  } elseif {[lindex $read 1] ne $hash} {
    fail "sign-off: $run read another [lindex $read 0] than the one handed over"
  }
}

foreach {corner name} {ss SS ff FF} {
  set facts [file join $run timing func $name sta.tsv]
  if {![file exists $facts]} {
    fail "sign-off: no timing facts $facts"
    continue
  }
  set slacks [signoff_slacks $facts]
  foreach port $named {
    if {![dict exists $slacks $port]} {
      fail "sign-off $corner: no setup slack of $port in $facts"
      continue
    }
    lassign [dict get $flat($corner) $port] arrival slack
    set signoff [dict get $slacks $port]
    figure setup_slack_${port}_${corner}_ps "flat [format %.1f $slack], sign-off [format %.1f $signoff]"
    if {abs($slack - $signoff) > $tolerance * $arrival} {
      fail "sign-off $corner: setup slack of $port [format %.1f $signoff] ps, [format %.1f $slack] ps in the\
        flat timing, apart by more than [expr {round($tolerance * 100)}]% of its arrival"
    }
  }
}

finish
