# Nordend-SR hold buffer causes

# Check the inputs
foreach name {INPUT_DB INPUT_SPEF VIEW CORNER MODE TOP HOLD_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold: $name is not set"
  }
}
set mode $::env(MODE)
if {![dict exists {func SDC_FUNC shift SDC_SHIFT} $mode]} {
  error "hold: MODE $mode is neither func nor shift"
}
set sdc_variable [dict get {func SDC_FUNC shift SDC_SHIFT} $mode]
if {![info exists ::env($sdc_variable)] || $::env($sdc_variable) eq ""} {
  error "hold: $sdc_variable is not set"
}
foreach name [list INPUT_DB INPUT_SPEF $sdc_variable] {
  if {![file isfile $::env($name)]} {
    error "hold: $name $::env($name) does not exist"
  }
}
set corner $::env(CORNER)
set run "$corner $mode"
set libs [lsort [glob -nocomplain $::env(VIEW)/lib/$corner/*.lib]]
if {[llength $libs] == 0} {
  error "hold: no Liberty files in $::env(VIEW)/lib/$corner"
}

# Load the layout
utl::report "hold: $run reading [file tail $::env(INPUT_DB)], [file tail $::env(INPUT_SPEF)] and [file tail $::env($sdc_variable)]"
read_db $::env(INPUT_DB)
if {[[ord::get_db_block] getName] ne $::env(TOP)} {
  error "hold: [file tail $::env(INPUT_DB)] holds [[ord::get_db_block] getName], not $::env(TOP)"
}
foreach lib $libs {
  read_liberty $lib
}
read_spef $::env(INPUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env($sdc_variable)

# Find the hold buffers
# Match the last name only, so that a buffer under an instance prefix (u_sr/holdN in nordend_sr_c7) counts too.
# The ECO's mending rounds name theirs hold_mend_<round>_<number>, to which insert_buffer appends a number.
proc is_hold_buffer {name} {
  return [regexp {(^|/)hold([0-9]+|_mend_[0-9_]+)$} $name]
}
set found 0
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_hold_buffer [$inst getName]]} {
    incr found
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] == 1} {
      lappend buffers [get_full_name $cell]
    }
  }
}
if {[llength $buffers] != $found} {
  error "hold: the database holds $found hold buffers, the timer finds [llength $buffers]"
}
if {$found == 0} {
  error "hold: [file tail $::env(INPUT_DB)] holds no hold buffers"
}
utl::report "hold: $run $found hold buffers"

# Check that every hold buffer net has extracted parasitics
set scene [sta::cmd_scene]
set bare {}
foreach name $buffers {
  set pins [get_pins -of_objects [get_cells $name]]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  if {[llength $inputs] != 1 || [llength $outputs] != 1 || [llength $pins] != 2} {
    error "hold: $name ([get_property [get_cells $name] ref_name]) is no buffer"
  }
  set input($name) [lindex $inputs 0]
  set output($name) [lindex $outputs 0]
  foreach pin [list $input($name) $output($name)] {
    if {![sta::parasitics_annotated $pin $scene]} {
      lappend bare [get_full_name $pin]
    }
  }
}
if {[llength $bare] > 0} {
  error "hold: [llength $bare] hold buffer pins have no parasitics from [file tail $::env(INPUT_SPEF)],\
    for example [lrange $bare 0 4]"
}
utl::report "hold: $run parasitics present on all [expr {2 * $found}] hold buffer pins"

# Read back the hold uncertainty of each clock
# OpenSTA has no query for it, so the SDC is written to a temporary file and parsed. The CRPR
# credit of a path is what its clock term falls short of this uncertainty.
set sdc_file [file tempfile sdc_name]
close $sdc_file
write_sdc $sdc_name
set sdc_file [open $sdc_name]
set uncertainty {}
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {^set_clock_uncertainty -hold ([-0-9.e]+) (\S+)$} $line -> time clock]} {
    dict set uncertainty $clock $time
  }
}
close $sdc_file
file delete $sdc_name
if {![dict exists $uncertainty core_clk]} {
  error "hold: the SDC sets no hold uncertainty on core_clk"
}

# Sort the loads of every hold buffer into further hold buffers and endpoints
set hops 0
foreach name $buffers {
  set net [get_nets -quiet -of_objects $output($name)]
  if {$net eq ""} {
    error "hold: $name drives no net"
  }
  set next($name) {}
  set loads($name) {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[info exists output($cell)]} {
      lappend next($name) $cell
      incr hops
    } else {
      set pin_name [get_full_name $pin]
      set object($pin_name) $pin
      lappend loads($name) $pin_name
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set port_name [get_full_name $port]
    set object($port_name) $port
    set is_port($port_name) 1
    lappend loads($name) $port_name
  }
  if {[llength $next($name)] + [llength $loads($name)] == 0} {
    error "hold: $name drives nothing"
  }
}

# Follow each buffer through the hold buffers after it
proc endpoints {name {seen {}}} {
  if {[info exists ::reach($name)]} {
    return $::reach($name)
  }
  if {$name in $seen} {
    error "hold: hold buffer loop through $name"
  }
  set pins $::loads($name)
  foreach cell $::next($name) {
    lappend pins {*}[endpoints $cell [linsert $seen end $name]]
  }
  set ::reach($name) [lsort -unique $pins]
  return $::reach($name)
}
set all_endpoints {}
foreach name $buffers {
  lappend all_endpoints {*}[endpoints $name]
}
set all_endpoints [lsort -unique $all_endpoints]
utl::report "hold: $run $hops hops from one hold buffer to the next, [llength $all_endpoints] endpoints"

# Classify each endpoint
# "other" is an input of a combinational cell. Every other pin stops the report, so that a
# new kind of load cannot hide in that row.
foreach cell [all_registers -cells] {
  set register([get_full_name $cell]) 1
}
set kinds {scan functional enable line_store port other}
set kind_label {scan "scan input (SI)" functional "functional D" enable "clock gate enable (ENA)"
  line_store "line store input" port "output port" other "other (logic cell input)"}
foreach pin_name $all_endpoints {
  set pin $object($pin_name)
  if {[info exists is_port($pin_name)]} {
    if {[get_property $pin direction] ne "output"} {
      error "hold: hold buffers reach port $pin_name, which is no output"
    }
    set kind($pin_name) port
    continue
  }
  set cell [get_cells -of_objects $pin]
  set sequential [info exists register([get_full_name $cell])]
  set master [get_property $cell ref_name]
  set port_name [get_property $pin lib_pin_name]
  if {$master eq "fakeram_256x128"} {
    set kind($pin_name) line_store
  } elseif {[string match ICG* $master] && $port_name eq "ENA"} {
    set kind($pin_name) enable
  } elseif {[string match SDFH* $master] && $port_name eq "SI"} {
    set kind($pin_name) scan
  } elseif {$sequential && $port_name eq "D" && ![string match ICG* $master]} {
    set kind($pin_name) functional
  } elseif {!$sequential && [get_lib_cells -quiet -of_objects $cell] ne ""
      && [[[ord::get_db] findMaster $master] getType] eq "CORE"} {
    set kind($pin_name) other
  } else {
    error "hold: cannot classify endpoint $pin_name ($master)"
  }
}

# Count the buffers by endpoint kind
foreach item $kinds {
  set serving($item) 0
  set sole($item) 0
  set pin_count($item) 0
}
foreach pin_name $all_endpoints {
  incr pin_count($kind($pin_name))
}
set several 0
foreach name $buffers {
  set served {}
  foreach pin_name $reach($name) {
    lappend served $kind($pin_name)
  }
  set served [lsort -unique $served]
  foreach item $served {
    incr serving($item)
  }
  if {[llength $served] == 1} {
    incr sole($served)
  } else {
    incr several
  }
}
set classified $several
foreach item $kinds {
  incr classified $sole($item)
}
if {$classified != $found} {
  error "hold: $classified buffers classified by endpoint kind, $found found"
}

# Read out the hold paths
# Path objects die with the next timing query, a pin's arrival included, so every path of a
# search is copied out before the next query is made.
proc instance_of {pin_name} {
  set slash [string last / $pin_name]
  return [expr {$slash < 0 ? $pin_name : [string range $pin_name 0 $slash-1]}]
}

proc clock_pin {cell} {
  set name [get_full_name $cell]
  if {![info exists ::clock_pin($name)]} {
    set ::clock_pin($name) {}
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend ::clock_pin($name) $pin
      }
    }
    if {[llength $::clock_pin($name)] != 1} {
      error "hold: $name has [llength $::clock_pin($name)] register clock pins"
    }
  }
  return $::clock_pin($name)
}

proc buffer_or_inverter {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![info exists ::buffer_or_inverter($master)]} {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    set ::buffer_or_inverter($master) [expr {[$cell is_buffer] || [$cell is_inverter]}]
  }
  return $::buffer_or_inverter($master)
}

proc path_points {path} {
  set pins {}
  set names {}
  set arrivals {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    lappend pins $pin
    lappend names [get_full_name $pin]
    lappend arrivals [get_property $point arrival]
  }
  return [dict create slack [get_property $path slack] endpoint [get_full_name [get_property $path endpoint]] \
    start_pin [get_property $path startpoint] start_clock [get_name [get_property $path startpoint_clock]] \
    end_clock [get_name [get_property $path endpoint_clock]] \
    edge [sta::time_sta_ui [[$path target_clk_edge] time]] capture [sta::time_sta_ui [$path target_clk_delay]] \
    required [sta::time_sta_ui [$path data_required_time]] hold_time [sta::time_sta_ui [$path margin]] \
    pins $pins names $names arrivals $arrivals]
}

proc path_record {points} {
  dict with points {}
  if {$slack eq "" || abs($slack) >= 1e6} {
    error "hold: no hold arrival at $endpoint"
  }

  # Take the launch latency from the clock pin, or for a port from its reference register and min input delay
  set start_cell [instance_of [lindex $names 0]]
  if {[$start_pin is_top_level_port]} {
    set start_kind port
    set launch [expr {[lindex $arrivals 0] - $edge}]
  } else {
    set cell [get_cells -of_objects $start_pin]
    set start_kind [expr {[get_property $cell ref_name] eq "fakeram_256x128" ? "line_store" : "register"}]
    set launch [get_property [clock_pin $cell] arrival_min_rise]
    set clock_to_output [expr {[lindex $arrivals 0] - $edge - $launch}]
    if {$clock_to_output < 0 || $clock_to_output > 500} {
      error "hold: path to $endpoint launches [format %.1f $clock_to_output] ps from its clock edge, not a zero-cycle hold check"
    }
  }

  # Take the CRPR credit off the capture latency
  set crpr 0.0
  if {$start_clock eq $end_clock && [dict exists $::uncertainty $end_clock]} {
    set crpr [expr {[dict get $::uncertainty $end_clock] - ($required - $edge - $hold_time - $capture)}]
    if {$crpr < -0.01} {
      error "hold: path to $endpoint has a clock term beyond the SDC's [dict get $::uncertainty $end_clock] ps uncertainty"
    }
  }

  # Group the path points by cell and add up the runs of hold buffers
  set end_cell [instance_of $endpoint]
  set cells {}
  for {set index 1} {$index < [llength $names] - 1} {incr index} {
    set cell [instance_of [lindex $names $index]]
    if {$cell eq $start_cell || $cell eq $end_cell} continue
    if {[llength $cells] == 0 || [lindex $cells end 0] ne $cell} {
      lappend cells [list $cell [lindex $arrivals $index] [lindex $arrivals $index] [lindex $pins $index]]
    } else {
      lset cells end 2 [lindex $arrivals $index]
    }
  }
  set holds {}
  set chain [expr {[llength $cells] > 0}]
  set buffers_only $chain
  set added 0.0
  set run_start ""
  foreach item $cells {
    lassign $item cell arrive leave pin
    if {[is_hold_buffer $cell]} {
      lappend holds $cell
      if {$run_start eq ""} {
        set run_start $arrive
      }
      set run_end $leave
    } else {
      set chain 0
      if {![buffer_or_inverter $pin]} {
        set buffers_only 0
      }
      if {$run_start ne ""} {
        set added [expr {$added + $run_end - $run_start}]
        set run_start ""
      }
    }
  }
  if {$run_start ne ""} {
    set added [expr {$added + $run_end - $run_start}]
  }
  return [dict create slack $slack endpoint $endpoint start [lindex $names 0] start_kind $start_kind \
    start_clock $start_clock end_clock $end_clock launch $launch capture $capture crpr $crpr \
    skew [expr {$capture - $crpr - $launch}] chain $chain buffers_only $buffers_only holds $holds added $added]
}

proc keep_path {key record} {
  lappend ::paths($key) $record
  if {![info exists ::worst($key)] || [dict get $record slack] < [dict get $::worst($key) slack]} {
    set ::worst($key) $record
  }
}

# Find the worst paths to the register, clock gate, line store and port endpoints in one search
# A few paths are kept for each, because another path can become the worst once the hold buffers go.
set depth 8
set ends {}
set through {}
foreach pin_name $all_endpoints {
  if {$kind($pin_name) eq "other"} {
    lappend through $pin_name
  } else {
    lappend ends $object($pin_name)
  }
}
utl::report "hold: $run finding the worst hold paths to [llength $ends] endpoints"
if {[llength $ends] > 0} {
  set raw {}
  foreach path [find_timing_paths -path_delay min -to $ends -group_path_count [expr {$depth * [llength $ends]}] \
      -endpoint_path_count $depth] {
    lappend raw [path_points $path]
  }
  foreach points $raw {
    keep_path [dict get $points endpoint] [path_record $points]
  }
}

# Search through each logic input on its own, because a shared search keeps only one path per endpoint
utl::report "hold: $run finding the worst hold paths through [llength $through] logic cell inputs"
set done 0
foreach pin_name $through {
  set raw {}
  foreach path [find_timing_paths -path_delay min -through $object($pin_name) \
      -group_path_count $depth -endpoint_path_count $depth] {
    lappend raw [path_points $path]
  }
  foreach points $raw {
    keep_path $pin_name [path_record $points]
  }
  incr done
  if {$done % 200 == 0} {
    utl::report "hold: $run $done of [llength $through] logic cell inputs"
  }
}
foreach pin_name $all_endpoints {
  if {![info exists worst($pin_name)]} {
    error "hold: no hold path with an arrival at $pin_name"
  }
}

# Judge each buffer by the worst path through its endpoints, first matching cause wins
set causes {chain offset skew other}
set cause_label {chain "chain hop with no logic" offset "reg_clk offset (core_clk and reg_clk)"
  skew "launch and capture skew" other "other (same clock, capture not later)"}
foreach item $causes {
  set by_cause($item) 0
}
set chain_split {later 0 not_later 0 crossing 0}
set offset_split {}
set buffers_only 0
set others {}
set crpr_most 0.0
foreach name $buffers {
  set record ""
  foreach pin_name $reach($name) {
    if {$name ni [dict get $worst($pin_name) holds]} {
      error "hold: the worst path at $pin_name misses $name"
    }
    if {$record eq "" || [dict get $worst($pin_name) slack] < [dict get $record slack]} {
      set record $worst($pin_name)
    }
  }
  set crpr_most [expr {max($crpr_most, [dict get $record crpr])}]
  set same [expr {[dict get $record start_clock] eq [dict get $record end_clock]}]
  set later [expr {[dict get $record skew] > 0}]
  if {[dict get $record chain]} {
    set cause chain
    dict incr chain_split [expr {!$same ? "crossing" : $later ? "later" : "not_later"}]
  } elseif {!$same} {
    set cause offset
    dict incr offset_split "[dict get $record start_clock] to [dict get $record end_clock]"
  } elseif {$later} {
    set cause skew
  } else {
    set cause other
    dict set others [dict get $record endpoint] $record
  }
  incr by_cause($cause)
  set buffer_cause($name) $cause
  if {$cause ne "chain" && [dict get $record buffers_only]} {
    incr buffers_only
  }
  set cause_of($name) $record
}
set judged 0
foreach item $causes {
  incr judged $by_cause($item)
}
if {$judged != $found} {
  error "hold: $judged buffers judged by cause, $found found"
}

# Estimate each buffer without hold buffers, and on core_clk paths also without skew
set launch_kinds {register line_store port}
set launch_label {register "launched by a register" line_store "launched by a line store" port "launched by an input port"}
foreach item $launch_kinds {
  set meet($item) 0
  set spare($item) 0
  set miss($item) 0
}
set not_assessed 0
set needed 0
foreach name $buffers {
  set least 1e9
  set unbuffered 1e9
  set core_only 1
  foreach pin_name $reach($name) {
    if {[dict get $worst($pin_name) start_clock] ne "core_clk" || [dict get $worst($pin_name) end_clock] ne "core_clk"} {
      set core_only 0
    }
    foreach record $paths($pin_name) {
      set free [expr {[dict get $record slack] - [dict get $record added]}]
      set unbuffered [expr {min($unbuffered, $free)}]
      if {[dict get $record start_clock] eq "core_clk" && [dict get $record end_clock] eq "core_clk"} {
        set free [expr {$free + [dict get $record skew]}]
      }
      set least [expr {min($least, $free)}]
    }
  }
  set without($name) $unbuffered
  if {$unbuffered < 0} {
    incr needed
  }
  if {!$core_only} {
    set zero_skew($name) ""
    incr not_assessed
    continue
  }
  set zero_skew($name) $least
  if {$least >= 0} {
    incr meet([dict get $cause_of($name) start_kind])
    if {$unbuffered >= 0} {
      incr spare([dict get $cause_of($name) start_kind])
    }
  } else {
    incr miss([dict get $cause_of($name) start_kind])
  }
}

# Report the endpoint kinds
utl::report [format "hold: %s %-34s %10s %12s %10s" $run "endpoint kind" "drives it" "counted once" endpoints]
foreach item $kinds {
  utl::report [format "hold: %s %-34s %10d %12d %10d" $run [dict get $kind_label $item] \
    $serving($item) $sole($item) $pin_count($item)]
}
utl::report [format "hold: %s %-34s %10s %12d %10s" $run "several kinds" - $several -]
utl::report [format "hold: %s %-34s %10s %12d %10d" $run "hold buffers" - $found [llength $all_endpoints]]
utl::report "hold: $run drives it counts every buffer that reaches the kind, so a buffer that serves several kinds\
  is in each of their rows. counted once puts such a buffer in the several kinds row only, so that column adds up\
  to the hold buffers."

# Report the causes
utl::report [format "hold: %s %-38s %8s" $run cause buffers]
foreach item $causes {
  utl::report [format "hold: %s %-38s %8d" $run [dict get $cause_label $item] $by_cause($item)]
}
utl::report [format "hold: %s %-38s %8d" $run "hold buffers" $found]
utl::report "hold: $run each buffer is judged on the worst hold path through its endpoints and counted once,\
  under the first cause in the order above that matches"
utl::report "hold: $run chain hops: [dict get $chain_split later] capture later than launch,\
  [dict get $chain_split not_later] capture not later, [dict get $chain_split crossing] between core_clk and reg_clk"
set directions {}
dict for {direction count} $offset_split {
  lappend directions "$count $direction"
}
utl::report "hold: $run reg_clk offset: [expr {[llength $directions] ? [join $directions {, }] : {none}}]"
utl::report "hold: $run $buffers_only buffers outside the chain hops have no logic cell on their worst path either,\
  only buffers or inverters that are not hold buffers"
utl::report [format "hold: %s skew is the capture latency less CRPR (up to %.1f ps) less the launch latency,\
  and an input port launches at its reference register's latency" $run $crpr_most]
if {[dict size $others] == 0} {
  utl::report "hold: $run other cause: none"
}
set listed 0
foreach endpoint [lsort [dict keys $others]] {
  if {[incr listed] > 5} break
  set record [dict get $others $endpoint]
  utl::report [format "hold: %s other cause at %s from %s, slack %.1f ps, skew %.1f ps" $run $endpoint \
    [dict get $record start] [dict get $record slack] [dict get $record skew]]
}

# Report the skew estimate
set hold_uncertainty [format %.1f [dict get $uncertainty core_clk]]
utl::report [format "hold: %s %-36s %8s %10s %10s %10s" $run "core_clk paths, estimate" \
  buffers "zero skew" "any skew" "would not"]
set total(meet) 0
set total(spare) 0
set total(miss) 0
foreach item $launch_kinds {
  utl::report [format "hold: %s %-36s %8d %10d %10d %10d" $run [dict get $launch_label $item] \
    [expr {$meet($item) + $miss($item)}] [expr {$meet($item) - $spare($item)}] $spare($item) $miss($item)]
  incr total(meet) $meet($item)
  incr total(spare) $spare($item)
  incr total(miss) $miss($item)
}
utl::report [format "hold: %s %-36s %8d %10d %10d %10d" $run total [expr {$total(meet) + $total(miss)}] \
  [expr {$total(meet) - $total(spare)}] $total(spare) $total(miss)]
utl::report [format "hold: %s %-36s %8d" $run "not assessed (a path touches reg_clk)" $not_assessed]
if {$total(meet) + $total(miss) + $not_assessed != $found} {
  error "hold: [expr {$total(meet) + $total(miss) + $not_assessed}] buffers in the estimate, $found found"
}
utl::report "hold: $run zero skew: the endpoints would meet hold without their hold buffers only once the skew is gone,\
  so these buffers exist because of the core_clk skew ([expr {$meet(register) - $spare(register)}] of them\
  between registers, the rest from a line store or a port). any skew: they would meet without their hold buffers\
  as the clocks are now. would not: they still miss at zero skew."
utl::report "hold: $run this is an estimate. Each of the $depth worst paths through an endpoint keeps its slack less the\
  cell delays of its hold buffers and the wire between chained hold buffers, plus the capture latency less CRPR less\
  the launch latency for zero skew where it runs from core_clk to core_clk. A buffer meets when every path through\
  every endpoint it serves ends at 0 ps or more, with the SDC's $hold_uncertainty ps hold uncertainty still in the slack."
utl::report "hold: $run the estimate leaves out the wire into and out of each run of hold buffers, which is kept\
  although the original net would differ, the driver's lighter load and the changed slews, the hold time's change\
  with slew, and paths to the same endpoint beyond the $depth worst ones."

# Report which buffers this corner and mode needs
utl::report [format "hold: %s %d buffers needed, %d not needed" $run $needed [expr {$found - $needed}]]
utl::report "hold: $run a buffer is needed when a path through one of its endpoints, less the delay of its hold buffers\
  as in the estimate above but on any clock and with the skew as it is, ends below 0 ps"

# Write one line for each buffer, for the merge of all corners and modes
set table [open $::env(HOLD_TABLE) w]
puts $table [join {buffer corner mode cause start_kind start_clock end_clock kinds slack without zero_skew} \t]
foreach name $buffers {
  set record $cause_of($name)
  set served {}
  foreach pin_name $reach($name) {
    lappend served $kind($pin_name)
  }
  set zero [expr {$zero_skew($name) eq "" ? "-" : [format %.2f $zero_skew($name)]}]
  puts $table [join [list $name $corner $mode $buffer_cause($name) [dict get $record start_kind] [dict get $record start_clock] \
    [dict get $record end_clock] [join [lsort -unique $served] ,] [format %.2f [dict get $record slack]] \
    [format %.2f $without($name)] $zero] \t]
}
close $table
utl::report "hold: $run wrote [llength $buffers] buffers to [file tail $::env(HOLD_TABLE)]"
