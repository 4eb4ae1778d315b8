# Worst paths of each clock pair and gating checks

foreach name {DEF SPEF LIB LEF SDC CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "worst_paths: environment variable $name is not set"
  }
}
set corner $::env(CORNER)
foreach file [concat $::env(DEF) $::env(SPEF) $::env(LIB) $::env(LEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "worst_paths: cannot read $file"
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

# Latency of the launch clock at the register clock pin of a path
# A path from a port has no register clock pin, and its start is the end of
# the pin list away from the path's end.
proc launch_latency {path min_max end_pin} {
  set pins [$path pins]
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      set rise [get_property $pin arrival_${min_max}_rise]
      set fall [get_property $pin arrival_${min_max}_fall]
      return [list [get_full_name $pin] [expr {min($rise, $fall)}]]
    }
  }
  set start [lindex $pins 0]
  if {[get_full_name $start] eq [get_full_name $end_pin]} {
    set start [lindex $pins end]
  }
  return [list [get_full_name $start] 0.0]
}

# Write the worst setup and hold check of every pair of clocks
# Recovery and removal checks of the resets are left to the sign-off's own
# report. Each line gives the launch and capture clock arrivals with the
# constraints' derate, as the timer uses them. A path that starts at a port,
# or that a maximum delay bounds, shows 0 for the clock it lacks.
set report [open $::env(OUT) w]
puts $report "worst paths, corner $corner, layout $::env(DEF), parasitics $::env(SPEF), clock arrivals derated"
puts $report [format "%-5s %-9s %-9s %8s %8s %8s  %s -> %s" check launch capture slack launch_at capture_at start end]
set clocks [lmap clock [all_clocks] {get_name $clock}]
set found 0
foreach min_max {max min} check {setup hold} {
  foreach launch $clocks {
    foreach capture $clocks {
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $min_max \
        -group_path_count 20 -endpoint_path_count 1]
      foreach end $ends {
        if {[$end check_role] ni {setup hold}} {
          continue
        }
        set path [$end path]
        lassign [launch_latency $path $min_max [$end pin]] start launch_at
        puts $report [format "%-5s %-9s %-9s %8.3f %8.3f %8.3f  %s -> %s" $check $launch $capture \
          [expr {[$end slack] * 1e9}] $launch_at [expr {[$end target_clk_delay] * 1e9}] \
          $start [get_full_name [$end pin]]]
        incr found
        break
      }
    }
  }
}

# Write the worst enable check of each clock's clock gates
# A gate's setup and hold checks at its enable pin GATE are the clock-gating
# checks, and the gate's clock pin sees the clock earlier than the registers
# that launch the enable.
set gate_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    set name [get_full_name [sta::db_to_sta_inst $inst]]
    set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] {get_name $clock}]
    dict lappend gate_pins [join $clocks ,] [get_pins $name/GATE]
  }
}
puts $report ""
puts $report [format "%-5s %-9s %5s %8s %8s %8s  %s -> %s" check clock gates slack launch_at capture_at start end]
foreach min_max {max min} check {setup hold} {
  dict for {clock pins} $gate_pins {
    set ends [find_timing_paths -to $pins -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts $report [format "%-5s %-9s %5d %8s" $check $clock [llength $pins] untimed]
      continue
    }
    set end [lindex $ends 0]
    lassign [launch_latency [$end path] $min_max [$end pin]] start launch_at
    puts $report [format "%-5s %-9s %5d %8.3f %8.3f %8.3f  %s -> %s" $check $clock [llength $pins] \
      [expr {[$end slack] * 1e9}] $launch_at [expr {[$end target_clk_delay] * 1e9}] $start [get_full_name [$end pin]]]
  }
}
if {[dict size $gate_pins] > 0} {
  puts "worst_paths: gating checks of [dict size $gate_pins] clocks written"
}

# Write the delay memory's read path into its register
# The macro's access time takes most of the period, so the record gives this
# path's setup and hold apart from the clock pairs.
set delay_memory u_realtime.u_delay_line.u_delay_mem.u_macro
set read_pins [get_pins -quiet $delay_memory/B_DOUT*]
if {[llength $read_pins] == 0} {
  error "worst_paths: the delay memory $delay_memory has no B_DOUT pins"
}
puts $report ""
puts $report [format "%-5s %-9s %8s %8s %8s  %s -> %s" check path slack launch_at capture_at start end]
foreach min_max {max min} check {setup hold} {
  set ends [find_timing_paths -through $read_pins -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "worst_paths: no $check path through the delay memory's read data"
  }
  set end [lindex $ends 0]
  lassign [launch_latency [$end path] $min_max [$end pin]] start launch_at
  puts $report [format "%-5s %-9s %8.3f %8.3f %8.3f  %s -> %s" $check memory [expr {[$end slack] * 1e9}] \
    $launch_at [expr {[$end target_clk_delay] * 1e9}] $start [get_full_name [$end pin]]]
}

close $report
if {$found == 0} {
  error "worst_paths: no setup or hold check found"
}
puts "worst_paths: $found clock pairs written to $::env(OUT)"
