# Nordend-SR clock trees

set step $::env(STEP)
set reports $::env(BUILD)/reports
set_thread_count $::env(THREADS)

# Read the placed design at the slow and fast corners
read_db $::env(INPUT_DB)
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [lsort [glob $::env(VIEW)/lib/[string toupper $corner]/*.lib]] {
    read_liberty -corner $corner $lib
  }
}

# Time the built tree from the repair step on, so that port budgets follow the mean arrival
if {$step ne "tree"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set file [open $::env(VIEW)/dont_use.txt]
set_dont_use [read $file]
close $file
set_routing_layers -signal M2-M7 -clock M4-M7

# Estimate clock wires on M5, whose resistance is well under the platform's clock default
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech_db [ord::get_db]

proc mean_arrival {pins property} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set time [get_property $pin $property]
    if {$time ne "" && abs($time) < 1e6} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival on [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeram_256x128"} {
      lappend pins $pin
    }
  }
  return $pins
}

# The lead of a macro is the mean arrival at the registers that feed its inputs, less the arrival at its clock pin.
proc line_store_lead {line_stores property} {
  set lead 1e9
  foreach inst $line_stores {
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
    set sources {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      if {[get_property $pin is_register_clock]} {
        lappend sources $pin
      }
    }
    set clock_arrival [get_property [get_pins $name/clk] $property]
    set lead [expr {min($lead, [mean_arrival $sources $property] - $clock_arrival)}]
  }
  return $lead
}

proc try_tap {feed block line_stores tap} {
  set tap_inst [$block findInst [lindex $tap 2]]
  lassign [$tap_inst getLocation] x y
  $feed setLocation $x $y
  set input [$feed findITerm A]
  $input disconnect
  $input connect [[$tap_inst findITerm Y] getNet]
  estimate_parasitics -placement
  set lead [line_store_lead $line_stores arrival_min_rise]
  puts [format "cts: tap %s (%.1f ps FF, %.0f um away) gives a lead of %.1f ps FF" \
    [lindex $tap 2] [lindex $tap 0] [lindex $tap 1] $lead]
  return $lead
}

proc place_buffer {block master name x y} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

if {$step eq "tree"} {
  # Detach the line store clock pins
  # The tree builder would put the macros on a macro tree of their own and balance it against the registers.
  set line_store_net [odb::dbNet_create $block line_store_clk]
  $line_store_net setSigType CLOCK
  set line_stores {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set clk [$inst findITerm clk]
      $clk disconnect
      $clk connect $line_store_net
      lappend line_stores $inst
    }
  }
  puts "cts: detached [llength $line_stores] line store clock pins"

  # Keep cells that are not approved for clocks out of the long wire repair
  set_dont_use [get_lib_cells {*/*_ASAP7_75t_SL */BUFx2_* */BUFx3_* */INVx1_* */INVx2_* */INVx3_*}]

  # Build both trees
  # Dummy loads are left out, because the tree builder finds no master for them with two corners loaded (CTS-0118).
  set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  clock_tree_synthesis \
    -buf_list [lrange $tree_buffers 0 3] \
    -root_buf BUFx16f_ASAP7_75t_L \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none \
    -dont_use_dummy_load
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set core_pins [register_clock_pins core_clk]
  set reg_pins [register_clock_pins reg_clk]
  foreach clock {core_clk reg_clk} pins [list $core_pins $reg_pins] {
    puts [format "cts: %s tree, %d register clock pins, mean arrival %.1f ps SS, %.1f ps FF" $clock \
      [llength $pins] [mean_arrival $pins arrival_max_rise] [mean_arrival $pins arrival_min_rise]]
  }

  # Bring far branch buffers to their registers
  # Below some clock gates the tree builder leaves a branch buffer up to 50 um from the registers that it drives,
  # and their clock slew broke the 60 ps limit at TT after routing. A buffer that drives only registers moves to
  # their centroid, and a register hung alone on a net of buffers moves to the nearest of those buffers' nets.
  if {[info exists ::env(CTS_BRANCH_SLEW)] && $::env(CTS_BRANCH_SLEW) ne ""} {
    set branch_slew $::env(CTS_BRANCH_SLEW)
    set moved_buffers 0
    set moved_registers 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set registers {}
      set buffers {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver $inst
        } elseif {[[$inst getMaster] getName] in $tree_buffers} {
          lappend buffers $inst
        } else {
          lappend registers $iterm
        }
      }
      if {$driver eq "" || [[$driver getMaster] getName] ni $tree_buffers || [llength $registers] == 0} {
        continue
      }
      set far {}
      foreach iterm $registers {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slew_max] > $branch_slew} {
          lappend far $iterm
        }
      }
      if {[llength $far] == 0} {
        continue
      }
      if {[llength $buffers] == 0} {
        set sum_x 0
        set sum_y 0
        foreach iterm $registers {
          lassign [[$iterm getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
        $driver setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
        incr moved_buffers
        continue
      }
      foreach iterm $far {
        lassign [[$iterm getInst] getLocation] x y
        set nearest ""
        set nearest_distance 1e12
        foreach buffer $buffers {
          lassign [$buffer getLocation] buffer_x buffer_y
          set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
          if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $buffer
          }
        }
        $iterm disconnect
        $iterm connect [[$nearest findITerm Y] getNet]
        incr moved_registers
      }
    }
    estimate_parasitics -placement
    set over 0
    foreach pin [all_registers -clock_pins] {
      if {[get_property $pin slew_max] > $branch_slew} {
        incr over
      }
    }
    puts [format "cts: moved %d branch buffers to their registers and %d registers to nearer branches, %d clock pins over %.0f ps SS" \
      $moved_buffers $moved_registers $over $branch_slew]
  }

  # Balance the gated branches
  # The tree builder balances clock gates against free registers only coarsely, which leaves whole gated groups
  # tens of picoseconds early or late. A late group's gate moves to an earlier tree net nearby, and an early
  # group's gate gets delay buffers in front of it.
  set free_pins {}
  foreach pin $core_pins {
    set free 1
    set net [get_nets -of_objects $pin]
    while {1} {
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {$driver eq ""} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {[string match ICG* [get_property $cell ref_name]]} {
        set free 0
        break
      }
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    if {$free} {
      lappend free_pins $pin
    }
  }
  set target [mean_arrival $free_pins arrival_max_rise]
  puts [format "cts: %d free core_clk registers, mean arrival %.1f ps SS" [llength $free_pins] $target]
  foreach pin $core_pins {
    set core_set([get_full_name $pin]) 1
  }
  set gates {}
  foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    set sinks {}
    foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "name == GCLK"] -flat] {
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
      }
    }
    if {[llength $sinks] > 0 && [info exists core_set([get_full_name [lindex $sinks 0]])]} {
      lappend gates [list $cell $clock_pin $sinks]
    }
  }
  puts "cts: [llength $gates] clock gates on core_clk"
  set tolerance 12.0
  set tree_nets {}
  foreach inst [$block getInsts] {
    if {[string match *core_clk [$inst getName]] && [[$inst getMaster] getName] in $tree_buffers} {
      lassign [$inst getLocation] x y
      lappend tree_nets [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getName]]
    }
  }
  set moves {}
  set delays {}
  foreach gate $gates {
    lassign $gate cell clock_pin sinks
    set lateness [expr {[mean_arrival $sinks arrival_max_rise] - $target}]
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] gate_x gate_y
    set gate_x [expr {$gate_x / double($dbu)}]
    set gate_y [expr {$gate_y / double($dbu)}]
    if {$lateness > $tolerance} {
      set wanted [expr {[get_property $clock_pin arrival_max_rise] - $lateness}]
      set best ""
      set best_error 1e9
      foreach tree_net $tree_nets {
        lassign $tree_net x y buffer
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance > 40.0} {
          continue
        }
        set error [expr {abs([get_property [get_pins $buffer/Y] arrival_max_rise] + 0.3 * $distance - $wanted)}]
        if {$error < $best_error} {
          set best_error $error
          set best $buffer
        }
      }
      if {$best ne "" && $best_error < $lateness} {
        lappend moves [list $inst $best]
      }
    } elseif {$lateness < -$tolerance} {
      lappend delays [list $clock_pin [expr {max(1, int(-$lateness / 25.0))}] $gate_x $gate_y]
    }
  }
  set delay_count 0
  foreach delay $delays {
    lassign $delay clock_pin count gate_x gate_y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $clock_pin] -location [list $gate_x $gate_y] \
        -buffer_name gate_delay_$delay_count -net_name gate_delay_$delay_count
      incr delay_count
    }
  }
  # Edit the netlist only after every gate is judged, since timing can't be read between edits
  foreach move $moves {
    lassign $move inst buffer
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect [[[$block findInst $buffer] findITerm Y] getNet]
  }
  estimate_parasitics -placement
  set arrivals {}
  foreach pin $core_pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  puts [format "cts: moved %d clock gates to earlier taps, delayed %d, core_clk arrivals %.1f to %.1f ps SS" \
    [llength $moves] [llength $delays] [lindex $arrivals 0] [lindex $arrivals end]]

  # Delay reg_clk behind core_clk at the fast corner
  # Configuration paths then meet hold by the offset, and the buffers sit at the root so every reg_clk register moves alike.
  # The target (CTS_OFFSET_TARGET) is read with placement parasitics, as the repairs before detailed routing read it.
  # Those put the core_clk tree about 18 ps later at FF than the extracted layout does and the reg_clk tree about 5 ps
  # later, so the routed offset comes out about 13 ps above the target. At a target of 40 ps the repair below still
  # gave 399 hold buffers on configuration paths; at 50 ps it gave 23, and those paths kept over 250 ps of setup
  # slack at SS after global routing.
  set port_box [[lindex [[$block findBTerm reg_clk] getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  set port_y [expr {[$port_box yMin] / $dbu - 4.0}]
  set offset_target $::env(CTS_OFFSET_TARGET)
  set delay_buffers 0
  set stage 0.0
  set previous ""
  while {1} {
    set offset [expr {[mean_arrival $reg_pins arrival_min_rise] - [mean_arrival $core_pins arrival_min_rise]}]
    puts [format "cts: reg_clk offset %.1f ps FF after %d root buffers" $offset $delay_buffers]
    if {$previous ne ""} {
      set stage [expr {($offset - $previous) / $added}]
    }
    if {$offset >= $offset_target - $stage / 2.0} {
      break
    }
    if {$delay_buffers >= 30} {
      error "reg_clk offset stays at $offset ps after 30 root buffers"
    }
    # Add nine tenths of the predicted count at once, since the first stage reads short, then one at a time
    set added 1
    if {$stage > 0.0} {
      set added [expr {max(1, int(0.9 * ($offset_target - $offset) / $stage))}]
    }
    for {set count 0} {$count < $added} {incr count} {
      insert_buffer -net reg_clk -buffer_cell BUFx4_ASAP7_75t_L \
        -location [list $port_x [expr {$port_y - 1.5 * $delay_buffers}]] \
        -buffer_name reg_clk_delay_$delay_buffers -net_name reg_clk_delay
      incr delay_buffers
    }
    set previous $offset
    estimate_parasitics -placement
  }

  # Build the line store branch
  # The clock pins sit at the top of the channels, 84 um above the row's south edge, so the trunk runs along the
  # top on M5 and up over the macros. A BUFx12f at the top of each channel drives the two clock pins beside it,
  # because a BUFx6f left their 50 fF at 57 ps of slew at TT against the 60 ps limit.
  set pin_points {}
  foreach inst $line_stores {
    set box [[$inst findITerm clk] getBBox]
    lappend pin_points [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $inst]
  }
  set pin_points [lsort -real -index 0 $pin_points]
  set channels {}
  for {set index 0} {$index < [llength $pin_points]} {incr index 2} {
    set pair [lrange $pin_points $index [expr {$index + 1}]]
    set x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2.0}]
    set y [expr {min([lindex $pair 0 1], [lindex $pair 1 1]) - 1.0}]
    lappend channels [list $x $y $pair]
  }

  set middle [lindex $channels [expr {[llength $channels] / 2 - 1}]]
  set root_x [expr {[lindex $middle 0] - 1.0}]
  set root_y [expr {[lindex $middle 1] - 1.0}]
  set branch_root [place_buffer $block BUFx12f_ASAP7_75t_L line_store_clk_root $root_x $root_y]
  [$branch_root findITerm Y] connect $line_store_net
  foreach channel $channels {
    lassign $channel x y pair
    set number [lsearch -exact $channels $channel]
    set buffer [place_buffer $block BUFx12f_ASAP7_75t_L line_store_clk_buf_$number $x $y]
    set net [odb::dbNet_create $block line_store_clk_$number]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $line_store_net
    [$buffer findITerm Y] connect $net
    foreach point $pair {
      set clk [[lindex $point 2] findITerm clk]
      $clk disconnect
      $clk connect $net
    }
  }

  # Feed the branch from a buffer beside the tap
  # The long wire up to the channel tops then loads only this buffer, not the register tree below the tap.
  set feed [place_buffer $block BUFx12f_ASAP7_75t_L line_store_clk_feed $root_x $root_y]
  # Name the net apart from its driver, because a SPEF node of a net named like an instance reads as that instance's pin
  set feed_net [odb::dbNet_create $block line_store_clk_tap]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  [$branch_root findITerm A] connect $feed_net

  # Choose the tap on the core_clk tree
  # The lead moves with the tap's own arrival, so one trial on the earliest tap predicts the rest. The final layout
  # must keep 65 ps at FF, which covers the macros' 50 ps hold. The placement parasitics here overstated the final
  # lead by up to 19.2 ps (nordend_sr_c7 in sign-off 10: 75.2 ps here, 56.0 ps on the final layout), so the latest
  # tap that gives 20 ps more than that here is kept. On that layout the macro inputs had 193 ps of setup slack at
  # SS, of which the earlier tap takes a part. Where no tap gives that much, the earliest tap is kept.
  set lead_target 65.0
  set lead_aim [expr {$lead_target + 20.0}]
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match *core_clk [$inst getName]] || [[$inst getMaster] getName] ni $tree_buffers} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x / double($dbu) - $root_x) + abs($y / double($dbu) - $root_y)}]
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_min_rise]
    if {$distance < 150.0 && $arrival ne ""} {
      lappend taps [list $arrival $distance [$inst getName]]
    }
  }
  set taps [lsort -real -increasing -index 0 $taps]
  puts "cts: [llength $taps] tap candidates within 150 um of the line store root"
  if {[llength $taps] == 0} {
    error "no core_clk tree buffer near the line store root"
  }

  set first [lindex $taps 0]
  set first_lead [try_tap $feed $block $line_stores $first]
  set index 0
  for {set candidate 1} {$candidate < [llength $taps]} {incr candidate} {
    set shift [expr {[lindex $taps $candidate 0] - [lindex $first 0]}]
    if {$first_lead - $shift >= $lead_aim + 3.0} {
      set index $candidate
    }
  }
  set lead_ff $first_lead
  if {$index > 0} {
    set lead_ff [try_tap $feed $block $line_stores [lindex $taps $index]]
  }
  while {$lead_ff < $lead_aim && $index > 0} {
    incr index -1
    set lead_ff [try_tap $feed $block $line_stores [lindex $taps $index]]
  }
  if {$lead_ff < $lead_target} {
    error "no tap gives a line store lead of $lead_target ps at FF"
  }
  set lead_ss [line_store_lead $line_stores arrival_max_rise]
  puts [format "cts: line stores on %s, lead %.1f ps FF, %.1f ps SS" [lindex $taps $index 2] $lead_ff $lead_ss]

  # Legalize the new buffers
  detailed_placement
  check_placement -verbose
  global_connect
  write_db $::env(OUTPUT_DB)
}

if {$step eq "repair"} {
  estimate_parasitics -placement
  set before [llength [$block getInsts]]
  puts "cts: before repair"
  report_wns -max
  report_tns -max
  report_wns -min
  report_tns -min
  puts "cts: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints miss before repair"

  # Repair setup at SS, then hold at FF with the margin CTS_HOLD_MARGIN
  # Global routing repairs hold again on its own parasitics with a margin of its own, and the ECO on the extracted
  # ones, so a margin here mostly adds buffers that the routed layout does not need. On release 1.1's tree, 10 ps
  # gave 1,391 buffers here and 1,575 after global routing, 0 ps gave 456 and 1,250. With the regrouped chains and
  # the 50 ps offset, 0 ps and 5 ps both came to 855 after global routing, and 5 ps left 4 ps more setup slack.
  repair_timing -setup -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -verbose

  # Legalize
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  global_connect
  write_db $::env(OUTPUT_DB)
  estimate_parasitics -placement

  # Count the hold buffers by the paths they sit on
  set hold_buffers {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend hold_buffers [$inst getName]
    }
  }
  set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] \
    -filter "direction == input && name != clk"]
  set reg_data [all_registers -clock reg_clk -data_pins]
  set core_data [all_registers -clock core_clk -data_pins]
  set reg_outputs [all_registers -clock reg_clk -output_pins]
  foreach {group cells} [list \
      macro [get_fanin -to $macro_inputs -flat -only_cells] \
      into_reg [get_fanin -to $reg_data -flat -only_cells] \
      from_reg [get_fanout -from $reg_outputs -flat -only_cells] \
      into_core [get_fanin -to $core_data -flat -only_cells]] {
    foreach cell $cells {
      set cone($group,[get_full_name $cell]) 1
    }
  }
  set counts {macro 0 status 0 configuration 0}
  foreach name $hold_buffers {
    if {[info exists cone(macro,$name)]} {
      dict incr counts macro
    }
    if {[info exists cone(into_reg,$name)] && ![info exists cone(from_reg,$name)]} {
      dict incr counts status
    }
    if {[info exists cone(from_reg,$name)] && [info exists cone(into_core,$name)]} {
      dict incr counts configuration
    }
  }

  # Report the stage
  set core_pins [register_clock_pins core_clk]
  set reg_pins [register_clock_pins reg_clk]
  set line_stores {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend line_stores $inst
    }
  }
  utl::teeFileBegin $reports/4_cts.rpt
  report_design_area
  utl::report "instances [llength [$block getInsts]] ([expr {[llength [$block getInsts]] - $before}] added by repair)"
  report_wns -max
  report_tns -max
  report_wns -min
  report_tns -min
  foreach clock {core_clk reg_clk} pins [list $core_pins $reg_pins] {
    foreach {corner property} {SS arrival_max_rise FF arrival_min_rise} {
      set times {}
      foreach pin $pins {
        lappend times [get_property $pin $property]
      }
      set times [lsort -real $times]
      utl::report [format "insertion %s %s mean %.1f min %.1f max %.1f ps" $clock $corner \
        [mean_arrival $pins $property] [lindex $times 0] [lindex $times end]]
    }
  }
  utl::report [format "reg_clk offset %.1f ps SS, %.1f ps FF" \
    [expr {[mean_arrival $reg_pins arrival_max_rise] - [mean_arrival $core_pins arrival_max_rise]}] \
    [expr {[mean_arrival $reg_pins arrival_min_rise] - [mean_arrival $core_pins arrival_min_rise]}]]
  utl::report [format "line store lead %.1f ps SS, %.1f ps FF" \
    [line_store_lead $line_stores arrival_max_rise] [line_store_lead $line_stores arrival_min_rise]]
  set slew 0.0
  foreach pin [concat $core_pins $reg_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "name == clk"]] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  utl::report [format "clock pin slew max %.1f ps SS" $slew]
  utl::report "hold buffers [llength $hold_buffers], on line store inputs [dict get $counts macro],\
    status (core_clk to reg_clk) [dict get $counts status], configuration (reg_clk to core_clk) [dict get $counts configuration]"
  report_clock_skew -setup
  report_clock_skew -hold
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout}
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::teeFileEnd
}
