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
set dont_use [read $file]
close $file
set_dont_use $dont_use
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

# Extract the routed wires, read them at both corners and read the constraints again
# The port budgets count from the register whose clock arrival is the mean at each corner, and that register is
# chosen when the constraints are read. Read at the start of the session, before any parasitics, it timed a port
# hold path of nordend_sr_c7 at +6.9 ps at FF where the final wires gave -4.0 ps (sign-off 11).
# extract_parasitics drops the wire patches of the detailed route, so the database is written before it.
proc extract {name} {
  set spef $::env(BUILD)/eco_$name.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  file delete $spef
  read_sdc $::env(SDC_FUNC)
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

# Legalize only the named new and resized instances, with every other placed cell locked
proc legalize_only {names} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach name $names {
    dict set free $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
}

# Repair with the extracted wires and legalize only the new and resized cells
proc repair_and_legalize {args} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing {*}$args -verbose

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  legalize_only $changed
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

# Mend the hold and transition misses that the last detailed route leaves
# They are found on the extracted wires before the incremental routing session starts. Inside that session the
# resizer times the design on the global router's estimate again, and repair_timing -hold read a hold miss of
# 0.8 ps at FF on the routed wires as met and changed nothing.

# Hold endpoints with less than margin ps of slack at either corner, each with its worst slack
proc hold_leftovers {margin} {
  set ends [dict create]
  foreach corner {ss ff} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      set name [get_full_name [get_property $path_end endpoint]]
      set slack [get_property $path_end slack]
      if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
        dict set ends $name $slack
      }
    }
  }
  return $ends
}

# Pins whose transition at SS exceeds limit ps, each with its transition
# report_check_types lists the worst pins against the Liberty limit; every line of a pin is parsed, and any other
# line that is not a heading stops the ECO.
proc slew_leftovers {limit} {
  sta::redirect_string_begin
  report_check_types -max_slew -corner ss -max_count 200
  set text [sta::redirect_string_end]
  set pins [dict create]
  set parsed 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "max slew*" $line] || [string match "Pin *" $line] \
          || [regexp {^-+$} $line] || [string match "Scene*" $line] || [string match "Corner*" $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+(?:\S+\s+)?([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*(\(\S+\))?$} $line -> pin limit_lib slew slack]} {
      incr parsed
      if {$slew > $limit} {
        dict set pins $pin $slew
      }
      continue
    }
    error "eco: cannot read the transition report line '$line'"
  }
  if {$parsed == 0} {
    error "eco: the transition report lists no pin"
  }
  return $pins
}

# The next larger cell of the same function and threshold flavour, or an empty string
proc next_size {master} {
  set lib_cell [lindex [get_lib_cells */$master] 0]
  set library [lindex [split [get_full_name $lib_cell] /] 0]
  if {![info exists ::equiv_made($library)]} {
    sta::make_equiv_cells [lindex [get_libs $library] 0]
    set ::equiv_made($library) 1
  }
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
  set area [get_property $lib_cell area]
  set best ""
  set best_area 0
  foreach cell [sta::find_equiv_cells $lib_cell] {
    set name [get_name $cell]
    if {![regexp "_ASAP7_75t_${flavour}\$" $name] || [lsearch -exact $::dont_use $name] >= 0} {
      continue
    }
    set cell_area [get_property $cell area]
    if {$cell_area > $area && ($best eq "" || $cell_area < $best_area)} {
      set best $name
      set best_area $cell_area
    }
  }
  return $best
}

# One round: a delay buffer in front of each hold endpoint, and a larger driver for each slow transition
# Returns the number of edits. An endpoint without the setup slack for one more buffer, or a driver without a
# larger size, is reported and left as it is.
proc mend_round {round hold_margin slew_limit setup_reserve} {
  set block [ord::get_db_block]
  set holds [hold_leftovers $hold_margin]
  set slews [slew_leftovers $slew_limit]
  utl::report "eco: mending round $round, [dict size $holds] hold endpoints under $hold_margin ps, [dict size $slews] pins over $slew_limit ps"
  set drivers [dict create]
  foreach pin [dict keys $slews] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} {
      utl::report "eco: $pin: transition [dict get $slews $pin] ps, no net found, left"
      continue
    }
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver $candidate
    }
    if {$driver eq ""} {
      utl::report "eco: $pin: transition [dict get $slews $pin] ps, driven by a port, left"
      continue
    }
    dict set drivers [get_full_name [get_cells -of_objects $driver]] $pin
  }
  if {[dict size $holds] == 0 && [dict size $drivers] == 0} {
    return 0
  }

  global_route -start_incremental
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set changed {}
  dict for {inst_name pin} $drivers {
    set inst [sta::sta_to_db_inst [get_cells $inst_name]]
    set master [[$inst getMaster] getName]
    set larger [next_size $master]
    if {$larger eq ""} {
      utl::report "eco: $pin: transition [dict get $slews $pin] ps, driver $inst_name ($master) has no larger size, left"
      continue
    }
    replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$larger] 0]
    utl::report "eco: $pin: transition [dict get $slews $pin] ps, driver $inst_name $master to $larger"
    lappend changed [$inst getName]
  }
  set number 0
  dict for {name slack} $holds {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::report "eco: $name: hold slack $slack ps at a port, left"
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < $setup_reserve} {
      utl::report "eco: $name: hold slack $slack ps, setup slack $setup ps under $setup_reserve, left"
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    set dbu [$block getDbUnitsPerMicron]
    set buffer hold_mend_${round}_$number
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [get_nets -of_objects $pin]] -load_pins $name \
      -buffer_name $buffer -net_name ${buffer}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    utl::report "eco: $name: hold slack $slack ps, setup slack $setup ps, buffer $buffer"
    incr number
  }
  # insert_buffer appends a number to the name that it is given, so the new buffers are found by their absence before
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend changed [$inst getName]
    }
  }
  if {[llength $changed] > 0} {
    legalize_only $changed
  }
  global_route -end_incremental
  return [llength $changed]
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

# Mend what the last route left, on its extracted wires, and route the changed nets again
# The database is written after each detailed route and before the extraction that follows it, which drops the
# route's wire patches: written after it, the layout of sign-off 11 lost them and missed the M2 minimum area
# about 15,400 times. A detailed route after an extraction patches the wires again, as the one after the
# second repair round did in sign-off 10.
set mended 0
for {set round 1} {$round <= $::env(ECO_MEND_ROUNDS)} {incr round} {
  extract mend_$round
  set edits [mend_round $round $::env(ECO_MEND_HOLD) $::env(ECO_MEND_SLEW) $::env(ECO_MEND_SETUP)]
  if {$edits == 0} {
    break
  }
  incr mended $edits
  route_in_detail
  write_db $::env(OUTPUT_DB)
}

# Extract again and report
extract repaired
utl::teeFileBegin $reports/5_3_eco.rpt
report_eco "after repair"
utl::report "eco: $changed, then $changed_again new or resized instances, then $mended mending edits"
report_checks -path_delay min -group_path_count 5 -corner ff
report_checks -path_delay max -group_path_count 5 -corner ss
utl::teeFileEnd
