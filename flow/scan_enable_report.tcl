# Nordend-SR scan enable timing

read_db $::env(INPUT_DB)
set corner $::env(CORNER)
foreach lib [lsort [glob $::env(VIEW)/lib/$corner/*.lib]] {
  read_liberty $lib
}
read_spef $::env(INPUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)

# Collect the scan enable endpoints
set endpoints [get_fanout -from [get_ports scan_en] -endpoints_only -flat]
set flops 0
set gates 0
set macros 0
foreach pin $endpoints {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master]} {
    incr gates
  } elseif {$master eq "fakeram_256x128"} {
    incr macros
  } else {
    incr flops
  }
}
if {$flops == 0 || $gates == 0} {
  error "scan_en: found $flops register and $gates clock gate endpoints"
}

# Find the least slack of the paths from scan_en, setup and hold
# The slack of an endpoint pin would also count paths from other startpoints through the same D pin.
set worst_setup 1e9
set worst_hold 1e9
foreach {delay variable} {max worst_setup min worst_hold} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    error "scan_en: no $delay path from scan_en"
  }
  foreach path $paths {
    set $variable [expr {min([set $variable], [get_property $path slack])}]
  }
}
utl::report [format "scan_en: %s shift, %d register, %d clock gate and %d line store endpoints, setup slack %.1f ps, hold slack %.1f ps" \
  $corner $flops $gates $macros $worst_setup $worst_hold]
report_checks -from [get_ports scan_en] -path_delay max -format end -group_path_count 3
report_checks -from [get_ports scan_en] -path_delay min -format end -group_path_count 3
if {$worst_setup < 0 || $worst_hold < 0} {
  error "scan_en: a path from scan_en misses at $corner"
}
