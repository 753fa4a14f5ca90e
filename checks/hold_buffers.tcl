# usage: LIBERTY="libs" NETLIST=v SYNTH_NETLIST=v SPEF=spef SDC=sdc CORNER=FF [HOLD_BUFFER_LIST=tsv]
#   [HOLD_BUFFERS_MAX=n] [HOLD_SCAN_BUFFERS_MAX=n] sta -no_splash -threads 4 -exit checks/hold_buffers.tcl
proc fail {what} {
  puts "FAIL hold buffers: $what"
  exit 1
}

# inputs
foreach name {LIBERTY NETLIST SYNTH_NETLIST SPEF SDC CORNER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach file [list {*}$::env(LIBERTY) $::env(NETLIST) $::env(SYNTH_NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "no readable file $file"
  }
}

# Repair names every buffer that it inserts for hold hold<N>. The rule holds only while synthesis
# leaves that prefix free, so the synthesized netlist is searched for it first.
set handle [open $::env(SYNTH_NETLIST)]
set synthesized [read $handle]
close $handle
if {![regexp {\mmodule\s+hoc\s*\(} $synthesized]} {
  fail "$::env(SYNTH_NETLIST) holds no module hoc"
}
set taken [regexp -all -line {^\s*\S+\s+hold[0-9]+\s*\(} $synthesized]
unset synthesized
if {$taken} {
  fail "$taken instances of the synthesized netlist are already named hold<N>"
}

# design
foreach lib $::env(LIBERTY) {
  if {[catch {read_liberty $lib} message]} {
    fail "read_liberty $lib: $message"
  }
}
if {[catch {read_verilog $::env(NETLIST)} message] || [catch {link_design hoc} message]} {
  fail "netlist $::env(NETLIST): $message"
}
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "read_spef $::env(SPEF): $message"
}

# Scan shift paths are timed as well, because the layout flow leaves scan_en switching and its hold
# repair buffered them too.
set ::env(SCAN_ENABLE_FREE) 1
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "read_sdc $::env(SDC): $message"
}

# hold buffers
set buffers {}
set area 0.0
foreach cell [get_cells -quiet hold*] {
  if {![regexp {^hold[0-9]+$} [get_name $cell]]} continue
  if {![get_property $cell is_buffer]} {
    fail "[get_name $cell] is a [get_property $cell ref_name], not a buffer"
  }
  lappend buffers $cell
  set area [expr {$area + [get_property [get_lib_cells -of_objects $cell] area]}]
}
if {![llength $buffers]} {
  fail "no hold<N> buffer in $::env(NETLIST)"
}

# A SPEF of another netlist leaves the buffers' nets without parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach cell $buffers {
  if {[string first " [get_name $cell]/" $annotation] >= 0} {
    incr bare
  }
}
if {$bare} {
  fail "$bare hold buffers drive nets that $::env(SPEF) does not annotate"
}

puts "hold buffers are the buffer instances named hold<N>, a prefix that $::env(SYNTH_NETLIST) does not use"
puts [format "FIGURE hold_buffers %d" [llength $buffers]]
puts [format "FIGURE hold_buffer_area_um2 %.3f" $area]

# worst hold path through a pin
# Paths into the pin's own endpoints are listed first, which is fast. Only where none of them matches
# the pin's worst slack is the search narrowed with -through, which costs a quarter second a pin.
proc worst_path {pin} {
  set worst [get_property $pin slack_min]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    return {}
  }
  set endpoints [get_fanout -from $pin -endpoints_only -flat]
  if {[llength $endpoints]} {
    set ends [find_timing_paths -path_delay min -to $endpoints -sort_by_slack \
      -group_path_count [expr {10 * [llength $endpoints]}] -endpoint_path_count 10]
    foreach end $ends {
      if {[lsearch -exact [[$end path] pins] $pin] >= 0} {
        if {abs([get_property $end slack] - $worst) < 0.01} {
          return $end
        }
        break
      }
    }
  }
  return [lindex [find_timing_paths -path_delay min -through $pin] 0]
}

# mid latency of a clock pin, between the early and the late arrival of its rising edge
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# nearest clock gate above a clock pin, found by walking up through the tree's buffers
proc gate_above {pin} {
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if {[info exists ::gate_of($name)]} {
    return $::gate_of($name)
  }
  set gate {}
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    set instance [$driver instance]
    if {[string match ICG* [get_property $instance ref_name]]} {
      set gate [get_full_name $instance]
    } elseif {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
      set gate [gate_above [get_pins -of_objects $instance -filter "direction == input"]]
    }
  }
  set ::gate_of($name) $gate
}

# clock branch of a sink: its kind and the clock gate or macro pin that names it
proc branch {pin} {
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  set instance [$pin instance]
  set gate [gate_above $pin]
  if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
    set kind macro
    set name [get_full_name $pin]
  } elseif {[string match ICG* [get_property $instance ref_name]]} {
    set kind enable
    set name [get_full_name $instance]
  } elseif {$gate ne ""} {
    set kind gated
    set name $gate
  } else {
    set kind ungated
    set name tree
  }
  if {$clock ne "clk"} {
    set name "$kind $name"
    set kind $clock
  }
  list $kind $name
}

# clock pin of the hold check at an endpoint
# It is read from the timing graph, because the capture path of an end listed with -endpoint_path_count
# can't be relied on once the list moves on.
proc checking_clock_pin {pin} {
  set clock_pin {}
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "hold"} {
      set clock_pin [$edge from_pin]
      break
    }
  }
  $edges finish
  return $clock_pin
}

# register whose clock an output budget refers to
proc reference_pin {port} {
  set name [get_full_name $port]
  if {![info exists ::reference($name)]} {
    set end [lindex [find_timing_paths -path_delay min -to $port] 0]
    set ::reference($name) [[$end target_clk_path] pin]
  }
  return $::reference($name)
}

proc port_group {port} {
  regsub {\[[0-9]+\]$} [get_full_name $port] {} name
  return $name
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} {
    return 0.0
  }
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2}
}

# classify each buffer by its worst path
set rows {}
foreach cell $buffers {
  set cell_area [get_property [get_lib_cells -of_objects $cell] area]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set end [worst_path $output]
  if {$end eq ""} {
    lappend rows [list [get_name $cell] $cell_area none - none - - 0 0 0 0 0]
    continue
  }

  # Everything is taken from the end before the next search, which frees it.
  set slack [get_property $end slack]
  set hold_time [sta::time_sta_ui [$end margin]]
  set required [sta::time_sta_ui [$end data_required_time]]
  set endpoint [$end pin]
  set output_end [$end is_output_delay]
  set path [$end path]
  set pins [$path pins]
  set start [[$path start_path] pin]
  set start_arrival [sta::time_sta_ui [[$path start_path] arrival]]

  if {[$start is_top_level_port]} {
    set launch [list input [port_group $start]]
    set launch_latency $start_arrival
    set launch_early $start_arrival
  } else {
    set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
    set launch [branch $clock_pin]
    set launch_latency [latency $clock_pin]
    set launch_early [get_property $clock_pin arrival_min_rise]
  }

  if {$output_end} {
    set capture [list output [port_group $endpoint]]
    set capture_latency [latency [reference_pin $endpoint]]
  } else {
    set clock_pin [checking_clock_pin $endpoint]
    if {$clock_pin eq ""} {
      fail "no hold check into [get_full_name $endpoint]"
    }
    set capture [branch $clock_pin]
    set capture_latency [latency $clock_pin]
  }

  set scan [expr {![$endpoint is_top_level_port] && [get_property $endpoint lib_pin_name] eq "SI"}]
  lappend rows [list [get_name $cell] $cell_area {*}$launch {*}$capture [get_full_name $endpoint] $slack \
    $hold_time [expr {$capture_latency - $launch_latency}] [expr {$required - $hold_time - $launch_early}] $scan]
}

# per buffer
if {[info exists ::env(HOLD_BUFFER_LIST)]} {
  set handle [open $::env(HOLD_BUFFER_LIST) w]
  puts $handle [join {buffer area_um2 launch launch_branch capture capture_branch endpoint slack_ps hold_ps skew_ps clock_ps scan} \
    "\t"]
  foreach row $rows {
    puts $handle [join $row "\t"]
  }
  close $handle
}

# by kind and by branch
proc tally {name key cell_area slack hold_time skew clock scan} {
  upvar $name table
  if {![dict exists $table $key]} {
    dict set table $key {0 0.0 {} {} {} {} 0}
  }
  lassign [dict get $table $key] count area slacks hold_times skews clocks scans
  dict set table $key [list [incr count] [expr {$area + $cell_area}] [lappend slacks $slack] \
    [lappend hold_times $hold_time] [lappend skews $skew] [lappend clocks $clock] [incr scans $scan]]
}

set kinds {}
set branches {}
set unconstrained 0
foreach row $rows {
  lassign $row name cell_area launch launch_name capture capture_name endpoint slack hold_time skew clock scan
  if {$launch eq "none"} {
    incr unconstrained
    continue
  }
  set values [list $cell_area $slack $hold_time $skew $clock $scan]
  tally kinds [list $launch $capture] {*}$values
  tally branches [list "$launch $launch_name" "$capture $capture_name"] {*}$values
}
if {$unconstrained == [llength $buffers]} {
  fail "no hold buffer lies on a constrained path at $::env(CORNER)"
}

proc print_table {title table total limit} {
  puts ""
  puts $title
  puts [format "%-44s %-60s %7s %9s %7s %8s %8s %8s %8s %6s" launch capture buffers area_um2 share skew_ps clock_ps \
    hold_ps slack_ps scan]
  set order [lsort -integer -decreasing -index 0 [lmap {key entry} $table { list [lindex $entry 0] $key $entry }]]
  foreach item [lrange $order 0 [expr {$limit - 1}]] {
    lassign $item count key entry
    lassign $entry count area slacks hold_times skews clocks scans
    puts [format "%-44s %-60s %7d %9.3f %6.1f%% %8.1f %8.1f %8.1f %8.1f %6d" {*}$key $count $area \
      [expr {100.0 * $count / $total}] [median $skews] [median $clocks] [median $hold_times] [median $slacks] $scans]
  }
}
set total [llength $buffers]
puts ""
puts "medians of each group:"
puts "  skew_ps   capture minus launch clock latency, each midway between its early and late arrival"
puts "  clock_ps  capture edge as the hold check places it (late, with uncertainty, less the pessimism"
puts "            removed) minus the early launch latency"
puts "  hold_ps   library hold time of the endpoint"
puts "  slack_ps  hold slack with the buffers in place"
puts "  scan      buffers whose worst path ends on a scan input"
print_table "hold buffers by launch and capture kind at $::env(CORNER)" $kinds $total 100
print_table "largest groups by clock branch at $::env(CORNER)" $branches $total 25
if {$unconstrained} {
  puts [format "%d hold buffers lie on no constrained path at %s" $unconstrained $::env(CORNER)]
}

set scan_buffers 0
foreach row $rows {
  incr scan_buffers [lindex $row end]
}
puts ""
puts [format "FIGURE hold_buffers_scan %d" $scan_buffers]
puts [format "FIGURE hold_buffers_other %d" [expr {$total - $scan_buffers}]]

# bounds
set over {}
if {[info exists ::env(HOLD_BUFFERS_MAX)] && $::env(HOLD_BUFFERS_MAX) ne ""} {
  if {$total > $::env(HOLD_BUFFERS_MAX)} {
    lappend over "$total hold buffers, more than $::env(HOLD_BUFFERS_MAX)"
  }
}
if {[info exists ::env(HOLD_SCAN_BUFFERS_MAX)] && $::env(HOLD_SCAN_BUFFERS_MAX) ne ""} {
  if {$scan_buffers > $::env(HOLD_SCAN_BUFFERS_MAX)} {
    lappend over "$scan_buffers on scan hops, more than $::env(HOLD_SCAN_BUFFERS_MAX)"
  }
}
if {[llength $over]} {
  fail [join $over ", "]
}

puts [format "PASS hold buffers: %d of %d on constrained paths at %s, %d on scan hops" [expr {$total - $unconstrained}] \
  $total $::env(CORNER) $scan_buffers]
exit 0
