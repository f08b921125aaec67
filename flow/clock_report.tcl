# Nordend-SR clock tree figures on the final layout
# One corner a session, with the final database's extracted parasitics and the function mode's constraints:
# insertion delays, the reg_clk offset, the line store lead, skew and the hold buffers of every stage.

read_db $::env(INPUT_DB)
set corner $::env(CORNER)
foreach lib [lsort [glob $::env(VIEW)/lib/$corner/*.lib]] {
  read_liberty $lib
}
read_spef $::env(INPUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
# Setup is judged at the slow corner on late arrivals, hold at the fast corner on early ones
set property [expr {$corner eq "SS" ? "arrival_max_rise" : "arrival_min_rise"}]

# Count, mean, least and greatest arrival over a list of pins
proc arrivals {pins property} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin $property]
    if {$time eq "" || abs($time) >= 1e6} {
      error "clocks: no arrival at [get_full_name $pin]"
    }
    lappend times $time
  }
  if {[llength $times] == 0} {
    error "clocks: no pins to measure"
  }
  set times [lsort -real $times]
  set total 0.0
  foreach time $times {
    set total [expr {$total + $time}]
  }
  return [list [llength $times] [expr {$total / [llength $times]}] [lindex $times 0] [lindex $times end]]
}

proc report_arrivals {label pins property} {
  lassign [arrivals $pins $property] count mean least greatest
  utl::report [format "clocks: %s %s, %d pins, mean %.1f ps, %.1f to %.1f ps" \
    $::corner $label $count $mean $least $greatest]
  return $mean
}

set line_stores {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend line_stores [$inst getName]
  }
}
if {[llength $line_stores] != 8} {
  error "clocks: [llength $line_stores] line stores, not 8"
}
set line_store_clocks {}
foreach name $line_stores {
  lappend line_store_clocks [get_pins $name/clk]
}
set register_pins [dict create core_clk {} reg_clk {}]
foreach clock {core_clk reg_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeram_256x128"} {
      dict lappend register_pins $clock $pin
    }
  }
}

set core [report_arrivals "core_clk registers" [dict get $register_pins core_clk] $property]
set register [report_arrivals "reg_clk registers" [dict get $register_pins reg_clk] $property]
report_arrivals "line store clock pins" $line_store_clocks $property
utl::report [format "clocks: %s reg_clk offset %.1f ps" $corner [expr {$register - $core}]]

# The lead of a line store is the mean arrival at the registers that feed its inputs, less its clock pin's arrival
set lead 1e9
foreach name $line_stores {
  set sources {}
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      lappend sources $pin
    }
  }
  lassign [arrivals $sources $property] count mean
  set lead [expr {min($lead, $mean - [get_property [get_pins $name/clk] $property])}]
}
utl::report [format "clocks: %s line store lead %.1f ps, least of 8" $corner $lead]

# Hold buffers keep the names the repair gave them: hold in the tree and route stages, and in the ECO stage
set holds 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr holds
  }
}
utl::report "clocks: $corner hold buffers $holds"
report_clock_skew -setup
report_clock_skew -hold
