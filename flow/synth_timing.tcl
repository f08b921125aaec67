# Synthesis timing at SS
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Read the slow corner
set view_dir [setting CELL_VIEW build/fe/view]
set liberty_files [lsort [glob $view_dir/lib/SS/*.lib]]
foreach lib $liberty_files {
    read_liberty $lib
}

# Link the netlist
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $view_dir/lef/asap7_cells_restricted.lef
read_lef $platform/lef/fakeram_256x128.lef
set block [setting TOP {}]
set top [setting SYNTH_TOP $block]
if {$top eq ""} {
    error "timing: neither TOP nor SYNTH_TOP is set, give the block's or a unit's top module"
}
set netlist [setting SYNTH_NETLIST [setting SYNTH_OUT build/fe/synth]/1_synth.v]
puts "timing: $netlist, top $top"
read_verilog $netlist
link_design $top

# Constrain the block or a unit
if {$top eq $block} {
    read_sdc constraints/func.sdc
} else {
    set period [setting TIMING_PERIOD 941.176]
    foreach port [setting TIMING_CLOCKS clk] {
        create_clock -name $port -period $period [get_ports $port]
    }
    set_clock_uncertainty -setup 28 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_load 10 [all_outputs]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    puts "timing: unit clocks [setting TIMING_CLOCKS clk] at $period ps, port paths unconstrained"
}

# Repair slew and fanout
# Synthesis leaves nets that cross a module boundary unbuffered. Repair them first
# so that the slack reflects the logic depth.
set handle [open $view_dir/dont_use.txt]
set_dont_use [read $handle]
close $handle
repair_design

# Report the worst paths
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Count violating endpoints
puts "timing: setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"

# Estimate the slack after sizing
# Wires have no length before placement, so this slack is an upper bound.
source $platform/setRC.tcl
set_thread_count 4
repair_timing -setup -skip_pin_swap -repair_tns 0
puts "timing: after repair_timing"
report_worst_slack -max -digits 1
report_tns -digits 1
puts "timing: setup violations [sta::endpoint_violation_count max]"
