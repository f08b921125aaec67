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
set handle [open design.json]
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

# Map flip-flops
# Take LVT flops for their shorter clock-to-output. DFFHQx4 is on the dont_use list
# because it has no scan twin, so every flop is a DFFHQN with an inverter behind it.
set handle [open $view_dir/dont_use.txt]
set dont_use {}
foreach cell [read $handle] {
    lappend dont_use -dont_use $cell
}
close $handle
set flop_lib [glob $view_dir/lib/SS/asap7sc7p5t_SEQ_LVT_SS_*.lib]
dfflibmap -prepare -liberty $flop_lib {*}$dont_use
yosys rename -wire -suffix _reg t:\$_DFF*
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

# Tie constants per module
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
splitnets
opt_clean -purge

# Name the remaining cells
yosys rename -enumerate -pattern g% c:*

# Flatten into the top
flatten -separator /
opt_clean -purge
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
