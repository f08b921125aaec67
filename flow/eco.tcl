# Nordend-SR timing ECO on the routed database

set reports $::env(BUILD)/reports
set_thread_count $::env(THREADS)
set hold_margin [expr {$::env(ECO_HOLD_MARGIN)}]
set setup_margin [expr {$::env(ECO_SETUP_MARGIN)}]

read_db $::env(INPUT_DB)
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [lsort [glob $::env(VIEW)/lib/[string toupper $corner]/*.lib]] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set file [open $::env(VIEW)/dont_use.txt]
set_dont_use [read $file]
close $file
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Rename the nets that share an instance's name
# A SPEF node of such a net reads as a pin of that instance, so its parasitics would be lost. The clock tree's
# delay buffers and their nets were given the same names by insert_buffer.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::report "eco: renamed $renamed nets that shared an instance's name"

# Give the cut layers the via resistances of the platform's setRC.tcl in ohms, which the technology LEF leaves at zero
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Extract the routed wires and read them at both corners
proc extract {name} {
  set spef $::env(BUILD)/eco_$name.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  file delete $spef
}

proc report_eco {name} {
  utl::report "eco: $name"
  report_design_area
  utl::report "instances [llength [[ord::get_db_block] getInsts]]"
  report_wns -max
  report_tns -max
  report_wns -min
  report_tns -min
  foreach corner {ss ff} {
    utl::report "eco: worst hold ends at $corner"
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end
  }
}

define_process_corner -ext_model_index 0 X
extract routed
utl::teeFileBegin $reports/5_3_eco_before.rpt
report_eco "before repair"
report_checks -path_delay min -group_path_count 10 -corner ff
report_checks -path_delay min -group_path_count 5 -corner ss
utl::teeFileEnd

# Repair with the extracted wires and legalize only the new and resized cells
proc repair_and_legalize {args} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing {*}$args -verbose

  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  utl::report "eco: [llength $changed] new or resized instances"
  return [llength $changed]
}

proc route_in_detail {} {
  detailed_route -output_drc $::reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  utl::report "eco: $violations violations after detailed routing"
  if {$violations > 0} {
    error "eco: detailed routing left $violations violations"
  }
}

set changed [repair_and_legalize -hold -hold_margin $hold_margin -setup_margin 0]

# Route every signal net again from new guides
# An incremental detailed route on this database rerouted the nets over their old wires and left about
# 480,000 violations after a third of its first pass, so every signal wire is taken off and the placement,
# clock tree and supply grid are kept.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::report "eco: took the wires off $destroyed signal nets"
global_route -congestion_report_file $reports/5_3_eco_congestion.rpt -congestion_iterations 30 -verbose
route_in_detail

# Repair again what the new wires left
# Routing every net again moves the clock arrivals by up to about 25 ps, so a few scan hops miss hold again.
# Setup is repaired here too, because the route stage's legalization and second global route after its repair
# can leave paths short at SS that only the extracted wires show. Setup repair needs the global router's routes
# for its buffering moves, and crashed in the first round, before any global route of this session.
# This round stays in the routing session, where the global and detailed routers reroute only the changed nets
# and the clock wires are kept.
extract rerouted
utl::teeFileBegin $reports/5_3_eco_rerouted.rpt
report_eco "after the first round"
utl::teeFileEnd
global_route -start_incremental
set changed_again [repair_and_legalize -setup -setup_margin $setup_margin -repair_tns 100]
incr changed_again [repair_and_legalize -hold -hold_margin 2 -setup_margin 0]
global_route -end_incremental
route_in_detail
write_db $::env(OUTPUT_DB)

# Extract again and report
extract repaired
utl::teeFileBegin $reports/5_3_eco.rpt
report_eco "after repair"
utl::report "eco: $changed and then $changed_again new or resized instances"
report_checks -path_delay min -group_path_count 5 -corner ff
report_checks -path_delay max -group_path_count 5 -corner ss
utl::teeFileEnd
