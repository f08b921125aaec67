# Nordend-SR synthesis
yosys -import
package require json

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Read the design list
set handle [open [setting DESIGN design.json]]
set design [json::json2dict [read $handle]]
close $handle
set top [setting SYNTH_TOP [dict get $design top]]
set rtl_files [setting SYNTH_FILES [dict get $design files]]
set out_dir [setting SYNTH_OUT build/fe/synth]
file mkdir $out_dir
puts "synth: top $top, [llength $rtl_files] RTL files, results in $out_dir"

# Read the restricted cells as black boxes
set view_dir [setting CELL_VIEW build/fe/view]
set liberty_files [lsort [glob $view_dir/lib/SS/*.lib]]
foreach lib $liberty_files {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set logic_libs [lsearch -all -inline -not -glob $liberty_files */asap7sc7p5t_SEQ_*]
set logic_libs [lsearch -all -inline -not -glob $logic_libs */fakeram_*]

# Elaborate with hierarchy
# SYNTH_PARAMETERS takes slang overrides such as -G CANDIDATE_COLUMNS=5, for trial synthesis only.
set parameters [setting SYNTH_PARAMETERS {}]
read_slang --keep-hierarchy --ignore-assertions --top $top {*}$parameters {*}$rtl_files
setattr -unset init
hierarchy -check -top $top
chformal -remove
delete t:\$print

# Map memories to registers before the coarse passes
# Left to synth, memory_share widens the unpacked register arrays magnitude (sad_unit) and
# upscaled_delay (blend_unit) into two-word memories, whose registers then carry the first word's
# name: the RTL-to-netlist proof pairs registers by name and compared 180 of them with the wrong bits.
memory_map

# Run the coarse passes
synth -top $top -booth -run :fine

# Map to generic gates
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast

# Gate wide enabled registers
# The test enable is tied low here and connected to scan_en during scan insertion.
clockgate -pos ICGx2_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8
yosys rename -enumerate -pattern clock_gate_% t:ICGx2_ASAP7_75t_R

# Take the full adders out of the trees outside the SAD units
# The mapper never picks FAx1, because it maps only single-output cells, so the adders are taken out first. The SAD
# trees stay on MAJx2 and XNOR2x2: built from FAx1 they left the score paths 83 ps short after placement repair.
# At seven columns the score tree is a carry-save sum module of its own inside each SAD unit, left out by name.
extract_fa -fa * sad_unit* %d *.u_sad_unit.* %d

# Flatten before mapping
# The mapper folds an inverter into the gate that reads it only inside one module, so the flop outputs that crossed
# a module boundary each kept an inverter.
flatten -separator /
opt_clean -purge

# Map flip-flops
# Take LVT flops for their shorter clock-to-output. DFFHQx4 is on the dont_use list because it has no scan twin,
# so every flop is a DFFHQN and its value is inverted wherever the reading gate cannot take QN as it is.
# A flop never stores the inverted value: the RTL-to-netlist proof pairs registers by name and value, and
# rejected a netlist that did.
set handle [open $view_dir/dont_use.txt]
set dont_use {}
foreach cell [read $handle] {
    lappend dont_use -dont_use $cell
}
close $handle
set flop_lib [glob $view_dir/lib/SS/asap7sc7p5t_SEQ_LVT_SS_*.lib]
dfflibmap -prepare -liberty $flop_lib {*}$dont_use
yosys rename -wire -suffix _reg t:\$_DFF*

# Map the full adders onto FAx1
# FAx1 inverts both outputs, and an adder whose neighbors give inverted values is moved onto inverted inputs.
opt_clean
write_json $out_dir/adders.json
exec [setting PYTHON python3] flow/adder_polarity.py $out_dir/adders.json $out_dir/adders.txt >@ stdout
set handle [open $out_dir/adders.txt]
set moved [llength [split [string trim [read $handle]] \n]]
close $handle
select -set moved_adders -read $out_dir/adders.txt
select -assert-count $moved @moved_adders
techmap -max_iter 1 -map flow/full_adder_inverted_map.v @moved_adders
techmap -map flow/full_adder_map.v t:\$fa
simplemap
opt_clean
file delete $out_dir/adders.json

dfflibmap -liberty $flop_lib {*}$dont_use
opt

# Map logic for delay
setundef -zero
set abc_libs {}
foreach lib $logic_libs {
    lappend abc_libs -liberty $lib
}
abc -D 941.176 {*}$abc_libs
opt_clean -purge

# Tie constants, one cell for each constant input
# On the flat netlist a single tie cell drove every constant of the block, line store pins across the die
# included, and its net reached 3.4 ns of slew, which the back end does not repair on a tie net.
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
splitnets
opt_clean -purge

# Name the remaining cells
yosys rename -enumerate -pattern g% c:*
insbuf -buf BUFx2_ASAP7_75t_R A Y

# Report and write
tee -o $out_dir/synth_check.txt check -mapped -assert
set stat_libs {}
foreach lib $liberty_files {
    lappend stat_libs -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
puts "synth: wrote $out_dir/1_synth.v"
