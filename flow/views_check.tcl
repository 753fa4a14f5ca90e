set failures 0

proc fail {what} {
  incr ::failures
  puts "FAIL $what"
}

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc compare {name expected found} {
  set missing [lmap pin $expected { expr {$pin in $found ? [continue] : $pin} }]
  set extra [lmap pin $found { expr {$pin in $expected ? [continue] : $pin} }]
  if {[llength $missing] || [llength $extra]} {
    fail "$name: [llength $missing] ports missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
  }
}

# abstract
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_lef $::env(ABSTRACT_LEF)
set master [[ord::get_db] findMaster hoc]
if {$master eq "NULL"} {
  fail "abstract: no macro hoc in $::env(ABSTRACT_LEF)"
  puts "VIEWS CHECK FAIL"
  exit 1
}
figure outline_um "[ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]]"

set lef_pins {}
set signal_layers {}
set supply_layers {}
foreach mterm [$master getMTerms] {
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  if {!$supply} {
    lappend lef_pins [$mterm getName]
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        dict incr supply_layers $layer
      } else {
        dict incr signal_layers $layer
      }
    }
  }
}
set obstructions [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
figure lef_signal_pins [llength $lef_pins]
figure lef_signal_pin_shapes $signal_layers
figure lef_supply_pin_shapes $supply_layers
figure lef_obstruction_layers $obstructions
foreach layer [dict keys $signal_layers] {
  if {$layer ni {M4 M5}} {
    fail "abstract: signal pins on $layer, where only M4 and M5 are expected"
  }
}
if {[dict keys $supply_layers] ne "M9"} {
  fail "abstract: supply pins on [dict keys $supply_layers], where only M9 is expected"
}

# ports of the netlist
set ports {}
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  } elseif {[llength $ports] && [regexp {^\s*wire\s} $line]} {
    break
  }
}
close $netlist
figure netlist_ports [llength $ports]
compare "abstract against netlist" $ports $lef_pins

# timing views, one corner each
define_corners ss ff
read_liberty -corner ss $::env(SLOW_LIBERTY)
read_liberty -corner ff $::env(FAST_LIBERTY)

proc liberty_pins {cell} {
  set pins {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} continue
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend pins [[$members next] name]
      }
      $members finish
    } else {
      lappend pins [$port name]
    }
  }
  $iterator finish
  return $pins
}

foreach corner {ss ff} {
  set cell [get_lib_cells hoc_$corner/hoc]
  if {$cell eq ""} {
    fail "liberty: no cell hoc in library hoc_$corner"
    continue
  }
  set pins($corner) [liberty_pins $cell]
  figure liberty_pins_$corner [llength $pins($corner)]
  compare "liberty $corner against netlist" $ports $pins($corner)
}
if {![info exists pins(ss)]} {
  puts "VIEWS CHECK FAIL"
  exit 1
}

# a top with the block alone, timed on the models
# Every port is timed against its own clock with no delay outside, so an output's arrival is the arc from
# the clock pin and an input's required time is the period less the setup time.
set wrapper [file join $::env(CHECK_DIR) views_top.v]
set buses {}
set scalars {}
foreach pin $pins(ss) {
  if {[regexp {^(.+)\[(\d+)\]$} $pin -> name bit]} {
    dict lappend buses $name $bit
  } else {
    lappend scalars $pin
  }
}
set declarations {}
set connections {}
foreach name $scalars {
  set direction [get_property [get_lib_pins hoc_ss/hoc/$name] direction]
  lappend declarations "  $direction $name;"
  lappend connections ".$name\($name\)"
}
dict for {name bits} $buses {
  set direction [get_property [lindex [get_lib_pins hoc_ss/hoc/$name] 0] direction]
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

set periods {clk 677.965 cfg_clk 1355.93}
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

# clock to output, and setup and hold of the inputs
foreach corner {ss ff} {
  set out_late {}
  set out_early {}
  set setup {}
  set hold {}
  dict for {endpoint times} $late($corner) {
    lassign $times clock required arrival
    if {[string match block/* $endpoint]} {
      dict set setup $endpoint [expr {[dict get $periods $clock] - $required}]
    } else {
      dict set out_late $endpoint $arrival
    }
  }
  dict for {endpoint times} $early($corner) {
    lassign $times clock required arrival
    if {[string match block/* $endpoint]} {
      dict set hold $endpoint $required
    } else {
      dict set out_early $endpoint $arrival
    }
  }
  set untimed [lmap pin $pins($corner) {
    expr {[get_property [get_ports $pin] direction] eq "input" && $pin ni {clk cfg_clk} &&
      ![dict exists $setup block/$pin] ? $pin : [continue]}
  }]
  figure inputs_without_setup_$corner "[llength $untimed] ($untimed)"
  set unclocked [lmap pin $pins($corner) {
    expr {[get_property [get_ports $pin] direction] eq "output" && ![dict exists $out_late $pin] ? $pin : [continue]}
  }]
  if {[llength $unclocked]} {
    fail "timing $corner: [llength $unclocked] outputs without an arc from their clock ([lrange $unclocked 0 4])"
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
  foreach endpoint {comp_tvalid mask_tvalid axil_rvalid} {
    if {[dict exists $out_late $endpoint]} {
      figure clock_to_${endpoint}_${corner}_ps [format %.1f [dict get $out_late $endpoint]]
    }
  }
  foreach endpoint {block/isp_tvalid block/pass_tvalid block/axil_wvalid} {
    if {[dict exists $setup $endpoint]} {
      figure setup_[file tail $endpoint]_${corner}_ps [format %.1f [dict get $setup $endpoint]]
    }
    if {[dict exists $hold $endpoint]} {
      figure hold_[file tail $endpoint]_${corner}_ps [format %.1f [dict get $hold $endpoint]]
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

if {$failures} {
  puts "VIEWS CHECK FAIL ($failures)"
  exit 1
}
puts "VIEWS CHECK PASS"
