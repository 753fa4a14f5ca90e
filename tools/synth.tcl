# gatesyn tools/synth.tcl OUT_DIR COLUMNS RTL_FILES..
lassign $argv out columns
set sources [lrange $argv 2 end]
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 8

# libraries
# LVT comes first, so it sets the units and gives the flip-flops.
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]
read_lef -library [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_64x64.lef]
flow_source $platform/setRC.tcl

# cells
# DFFHQx4 has no scan twin, scan flops and lockup latches come with the scan chains in layout,
# and flip-flops of the other thresholds are barred so that every register is LVT.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DHL* DLL* DFFASR* DFFHQx4* DFFLQx4*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# design
read_rtl -top hoc -define HOC_COLUMNS=$columns {*}$sources
read_sdc -read_dir /opt/signoff $root/constraints/func.sdc

# The port budgets count from the mean clock arrival at the registers once the tree is built, so
# the ports are timed against the registers' own edge rather than a source ahead of the tree.
set_clock_latency 0 [all_clocks]

# Placement wires added about 60 ps to the first netlist's worst paths, which synthesis had closed
# without them, so synthesis keeps that much more setup margin than the constraints.
set_clock_uncertainty -setup 80 [all_clocks]

# the instantiated clock gates stay, even where an enable folds to a constant
set gates {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {[llength $master] && [string match ICG* [get_name $master]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

# Spare cells and the revision pairs stay with their ties, although their outputs are open or constant,
# and the revision bits stay nets, so that a metal edit can move each one to the other tie of its pair.
set groups [get_cells spare_*]
set spares {}
foreach cell [get_cells {spare_*/* regs/metal_id/*}] {
    if {[llength [get_property $cell liberty_cell]]} {
        lappend spares $cell
    }
}
if {[llength $spares] != [llength $groups] * 15 + 16} {
    error "[llength $groups] spare groups and 8 revision pairs, but [llength $spares] cells"
}
set_dont_touch $spares
set_dont_touch [get_nets {regs/revision* spare_*/low}]
puts "dont_touch: [llength $groups] spare groups and 8 revision pairs, [llength $spares] cells"

synthesize -effort high -stages $out/stages

# reports
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt

# cells and area by unit, and the share of each threshold
set cells {}
set area {}
set flavours {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[regexp {^([^./]+)[./]} $name -> top] ? $top : "hoc"}]
    set before [expr {[dict exists $area $unit] ? [dict get $area $unit] : 0.0}]
    dict set area $unit [expr {$before + [get_property $cell area]}]
    dict incr cells $unit
    if {[get_property $cell is_macro]} {
        dict incr flavours macro
    } elseif {[regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> flavour]} {
        dict incr flavours $flavour
    }
}

set report [open $out/units.txt w]
puts $report [format "%-24s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $cells]] {
    puts $report [format "%-24s %8d %12.1f" $unit [dict get $cells $unit] [dict get $area $unit]]
}
close $report

set standard 0
dict for {flavour count} $flavours {
    if {$flavour ne "macro"} {
        incr standard $count
    }
}
set report [open $out/flavours.txt w]
puts $report [format "%-6s %8s %6s" vt cells share]
foreach flavour {L R SL} {
    set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
    puts $report [format "%-6s %8d %5.1f%%" $flavour $count [expr {100.0 * $count / $standard}]]
}
puts $report [format "%-6s %8d" macro [dict get $flavours macro]]
close $report

write_netlist -flat -paths $out/hoc.v
