# Nordend-SR placement

set step $::env(STEP)
set reports $::env(BUILD)/reports
set_thread_count $::env(THREADS)

# Read the database, the slow corner and the functional constraints
read_db $::env(INPUT_DB)
foreach lib [lsort [glob $::env(VIEW)/lib/SS/*.lib]] {
  read_liberty $lib
}
utl::teeStringBegin
read_sdc $::env(SDC_FUNC)
set sdc_log [utl::teeStringEnd]
source $::env(PLATFORM_DIR)/setRC.tcl
set file [open $::env(VIEW)/dont_use.txt]
set_dont_use [read $file]
close $file
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

if {$step eq "global"} {
  # Place timing and routability driven
  global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

  # Tie the placer's own repair buffers to the supplies
  global_connect
  write_db $::env(OUTPUT_DB)
  utl::teeFileBegin $reports/3_1_gplace.rpt
  report_design_area
  utl::teeFileEnd
}

if {$step eq "check"} {
  set failures {}

  # Fail on SDC commands that matched nothing
  set unmatched [regexp -all -inline -line {^.*(?:not found|matched no|no objects).*$} $sdc_log]
  puts "check: [llength $unmatched] unmatched SDC references"
  foreach line $unmatched {
    puts "  $line"
  }
  if {[llength $unmatched] > 0} {
    lappend failures "SDC references that match nothing"
  }

  # Fail on unconstrained endpoints
  estimate_parasitics -placement
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops
  set setup_log [utl::teeStringEnd]
  set unconstrained 0
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_log -> count]} {
    set unconstrained $count
  } elseif {[string match "*nconstrained*" $setup_log]} {
    lappend failures "check_setup output about unconstrained endpoints could not be read"
  }
  puts "check: $unconstrained unconstrained endpoints"
  if {$unconstrained > 0} {
    lappend failures "$unconstrained unconstrained endpoints"
  }

  # Fail on macros off the core, off the grid, unplaced or overlapping
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend failures "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
        || [$box yMax] > [$core yMax]} {
      lappend failures "$name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % [[$block getTech] getManufacturingGrid] || $y % [[$block getTech] getManufacturingGrid]} {
      lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "$name overlaps [$other getName]"
      }
    }
  }
  puts "check: [llength $macros] macros checked"

  # Fail on supply pins without a supply net
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr floating
        if {$floating <= 10} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
      }
    }
  }
  puts "check: $floating unconnected supply pins"
  if {$floating > 0} {
    lappend failures "$floating unconnected supply pins"
  }

  # Check the grid itself, because unlegalized cells do not sit on the rails yet
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      lappend failures "$net grid: $message"
    }
  }

  foreach failure $failures {
    puts "check: FAIL $failure"
  }
  if {[llength $failures] > 0} {
    exit 1
  }
  puts "check: pass"
}

if {$step eq "repair"} {
  # Repair electrical rules, then setup at the slow corner
  global_connect
  estimate_parasitics -placement

  # Buffer the inputs, scan_en included, then repair its tree too
  # Functional mode holds scan_en by case analysis, which hides it from buffer_ports and its 8,000 loads from
  # repair. Shift mode times it, so it needs its own port buffer like every other switching input.
  unset_case_analysis [get_ports scan_en]
  buffer_ports -inputs
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -repair_tns 100
  global_connect
  write_db $::env(OUTPUT_DB)
  utl::teeFileBegin $reports/3_3_repair.rpt
  report_design_area
  report_wns
  report_tns
  utl::teeFileEnd
}

if {$step eq "detail"} {
  # Legalize
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  global_connect
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  write_db $::env(OUTPUT_DB)

  # Report area, cells, threshold voltage mix and setup timing at SS
  utl::teeFileBegin $reports/3_4_place.rpt
  report_design_area
  report_cell_usage
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  utl::report [format "slvt_share %.1f%% (%d of %d instances)" [expr {100.0 * $slvt / $total}] $slvt $total]
  estimate_parasitics -placement
  report_wns
  report_tns
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout}

  # Estimate congestion with a short global route
  global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $reports/3_4_congestion.rpt
  utl::teeFileEnd
}

if {$step eq "image"} {
  # Save the placed layout without the supply grid
  # save_image needs an explicit area when the window is offscreen.
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 1600 $::env(OUTPUT_PNG)
  exit
}
