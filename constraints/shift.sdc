# clocks
# both clocks shift at 100 MHz from one tester edge
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM macros have a typical view only, so they take twice the derate
set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# every flip-flop takes its scan input in this mode
set_case_analysis 1 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl

# a pattern that matches no port is an error, not an empty constraint
proc budget {reference pattern outside} {
    set ports [get_ports $pattern]
    if {![llength $ports]} {
        error "budget: no port matches $pattern"
    }
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set_input_delay {*}$reference -max $outside $port
            set_input_delay {*}$reference -min 0 $port
        } else {
            set_output_delay {*}$reference -max $outside $port
            set_output_delay {*}$reference -min 0 $port
        }
    }
}

# the tester drives and strobes every port within 30% of the period
set core [at_mean_arrival clk]
budget $core scan_in* 3000
budget $core scan_out* 3000
budget $core isp_* 3000
budget $core pass_* 3000
budget $core virt_* 3000
budget $core comp_* 3000
budget $core mask_* 3000

set config [at_mean_arrival cfg_clk]
budget $config axil_* 3000

# resets
# the reset routes keep the bounds of functional mode, from the grade's clk period in ps
if {![info exists ::env(CLOCK_PERIOD_PS)]} {
    error "CLOCK_PERIOD_PS is not set"
}
set clk_period $::env(CLOCK_PERIOD_PS)
set cfg_period [expr {2 * $clk_period}]
# rst_n is asynchronous and reaches only its two-stage synchronizer. Its route keeps the
# functional bound of one clk period, since the layout is the same in both modes.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# the synchronizer resolves any arrival of rst_n, so its first stage has no hold requirement
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n is asynchronous and reaches only its synchronizer, bounded as in functional mode
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports cfg_rst_n]
# the synchronizer resolves any arrival of cfg_rst_n, so its first stage has no hold requirement
set_false_path -hold -from [get_ports cfg_rst_n]
