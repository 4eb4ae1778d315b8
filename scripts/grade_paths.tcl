# Timing classes of a layout at one corner

foreach name {DEF SPEF LIB LEF SDC CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "grade_paths: environment variable $name is not set"
  }
}
set corner $::env(CORNER)
foreach file [concat $::env(DEF) $::env(SPEF) $::env(LIB) $::env(LEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "grade_paths: cannot read $file"
  }
}

# Read the layout, its parasitics and the constraints
foreach lef $::env(LEF) {
  read_lef $lef
}
foreach lib $::env(LIB) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set period [get_property [get_clocks clk_smp] period]
puts "grade_paths: corner $corner, clk_smp period $period ns"

# Name the kind of a path's start or end
# A top port has no hierarchy separator and is named by its group. Memory
# pins, clock gates, the scan chains' lockup latches and scan data pins get
# kinds of their own, and every other point is a register.
proc point_kind {point} {
  set name [get_full_name $point]
  if {[string first / $name] < 0} {
    foreach group {adc dac cfg scan rst} {
      if {[string match ${group}_* $name]} {
        return $group
      }
    }
    return port
  }
  if {[string match */SCD $name]} {
    return scan_d
  }
  set inst [get_cells -quiet -of_objects $point]
  if {$inst eq ""} {
    return reg
  }
  set cell [get_property $inst ref_name]
  if {[string match RM_IHPSG13_* $cell]} {
    return memory
  }
  if {[string match sg13g2_slgcp_* $cell]} {
    return gate
  }
  if {[string match scan_lockup_* [get_full_name $inst]]} {
    return lockup
  }
  return reg
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

# Sort every endpoint's worst path into a class
# A class is the check, the launch and capture clocks, the kinds of start and
# end, and whether a maximum delay bounds the path. Each class keeps its worst
# slack, its total negative slack, its failing endpoints and its worst path.
set classes [dict create]
set worst_ends [dict create]
foreach min_max {max min} {
  set ends [find_timing_paths -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  puts "grade_paths: $min_max, [llength $ends] endpoints"
  foreach end $ends {
    set role [$end check_role]
    set start [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set key [list $role [clock_name [get_property $end startpoint_clock]] \
      [clock_name [get_property $end endpoint_clock]] [point_kind $start] [point_kind $end_pin] \
      [expr {[$end is_path_delay] ? "bounded" : "-"}]]
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $classes $key]} {
      dict set classes $key [list $slack 0.0 0 0]
      dict set worst_ends $key [list $slack $start $end_pin $min_max]
    }
    lassign [dict get $classes $key] worst total failing count
    incr count
    if {$slack < 0.0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    if {$slack < $worst} {
      set worst $slack
      dict set worst_ends $key [list $slack $start $end_pin $min_max]
    }
    dict set classes $key [list $worst $total $failing $count]
  }
}

# Write the table of classes, sorted by check
if {[dict size $classes] == 0} {
  error "grade_paths: no timed endpoint found"
}
set report [open $::env(OUT) w]
puts $report "timing classes written by scripts/grade_paths.tcl (make grade_paths_$corner)"
puts $report "corner $corner, clk_smp period $period ns, layout $::env(DEF), parasitics $::env(SPEF)"
puts $report [format "%-22s %-9s %-9s %-7s %-7s %-7s %9s %10s %7s %7s  %s -> %s" check launch capture \
  from to bound wns_ns tns_ns failing ends worst_start worst_end]
set keys [lsort -command {apply {{a b} {
  set order [string compare [lindex $a 0] [lindex $b 0]]
  if {$order != 0} {
    return $order
  }
  return [string compare $a $b]
}}} [dict keys $classes]]
foreach key $keys {
  lassign [dict get $classes $key] worst total failing count
  lassign [dict get $worst_ends $key] slack start end_pin
  puts $report [format "%-22s %-9s %-9s %-7s %-7s %-7s %9.3f %10.3f %7d %7d  %s -> %s" {*}$key $worst $total \
    $failing $count [get_full_name $start] [get_full_name $end_pin]]
}
close $report

# Write the worst path of each class with its stages
if {[info exists ::env(PATHS_OUT)] && $::env(PATHS_OUT) ne ""} {
  set paths_file $::env(PATHS_OUT)
  close [open $paths_file w]
  foreach key $keys {
    lassign [dict get $worst_ends $key] slack start end_pin min_max
    set handle [open $paths_file a]
    puts $handle "\n===== class: $key"
    close $handle
    sta::redirect_file_append_begin $paths_file
    report_checks -path_delay $min_max -from $start -to $end_pin -format full_clock_expanded \
      -fields {input_pins slew cap fanout} -digits 3
    sta::redirect_file_end
  }
}
puts "grade_paths: [dict size $classes] classes written to $::env(OUT)"
