# Floorplan netlist read

# Read the kit and the restricted cell view
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $::env(VIEW)/lef/*.lef]] {
  read_lef $lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef
foreach lib [lsort [glob $::env(VIEW)/lib/SS/*.lib]] {
  read_liberty $lib
}

# Link the synthesized netlist
read_verilog $::env(NETLIST)
link_design $::env(TOP)
