# Clock insertion delay and skew

# Limits in ns
# Pin-fed clocks must reach their sinks at 2.7 ns on average at the slow
# corner, within 0.05 ns, and each sink within 0.1 ns of it. The chip balances
# the ADC capture and DAC blocks to that figure.
set pin_fed_target 2.7
set pin_fed_mean_tolerance 0.05
set pin_fed_tolerance 0.1
set divided_ceiling 3.2
set domain_skew_limit 0.6
set crossing_skew_limit 0.5
set derate_percent 5
set paths_per_group 200000

set domains {clk_smp clk_half clk_q clk_cfg}
set pin_fed {clk_smp clk_cfg}
set synchronous {clk_smp clk_half clk_q}

# Clock-generation group inside the clock block
# The divider registers and their own reset synchronizer generate clocks and
# share no data path, so they are listed apart from the clk_smp sinks.
set generation_patterns {
  divider_reset {^u_clocks[./]u_divider_reset_sync[./]}
  half_divider {^u_clocks[./][^./]*half_divided}
  quarter_divider {^u_clocks[./][^./]*quarter_divided}
}

set misses 0
proc miss {text} {
  global misses
  incr misses
  puts "clock_report: MISS $text"
}

# Check the inputs
foreach name {DEF SPEF LIB LEF SDC CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_report: environment variable $name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  error "clock_report: CORNER must be slow or fast, not $corner"
}
foreach file [concat $::env(DEF) $::env(SPEF) $::env(LIB) $::env(LEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "clock_report: cannot read $file"
  }
}
puts "clock_report: corner $corner, layout $::env(DEF)"

# Read the spare list
# Without a list no register is taken for a spare, so every clock pin is judged.
set spares [dict create]
if {[info exists ::env(SPARES)] && $::env(SPARES) ne ""} {
  set spare_path $::env(SPARES)
  if {![file readable $spare_path]} {
    error "clock_report: cannot read the spare list $spare_path"
  }
  set stream [open $spare_path]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  if {[lindex $lines 0] ne [join {instance master role cluster x_um y_um} "\t"]} {
    error "clock_report: $spare_path line 1 is not the header of a spare list"
  }
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line "\t"]
    lassign $fields name master role cluster x y
    if {[llength $fields] != 6 || $role ni {gate flop tie} || ![string match spare_* $name]
        || ![string is integer -strict $cluster] || ![string is double -strict $x]
        || ![string is double -strict $y]} {
      error "clock_report: cannot read $spare_path line $number: $line"
    }
    if {[dict exists $spares $name]} {
      error "clock_report: $spare_path line $number gives $name a second time"
    }
    dict set spares $name [dict create master $master role $role]
  }
  puts "clock_report: spare list $spare_path, [dict size $spares] instances"
} else {
  puts "clock_report: no spare list, every register clock pin is judged"
}

# Read the layout and its parasitics
foreach lef $::env(LEF) {
  read_lef $lef
}
foreach lib $::env(LIB) {
  read_liberty $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

foreach clock $domains {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    error "clock_report: clock $clock is not defined by $::env(SDC)"
  }
}

# Check that every clock net has parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "clock_report: cannot read the parasitic annotation report"
}
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
set bare_clock_nets 0
foreach line [split $annotation "\n"] {
  set driver [string trim $line]
  if {$driver eq "" || [string match "Found *" $driver]} {
    continue
  }
  set pin [get_pins -quiet $driver]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $driver] ne ""} {
    set net [get_nets -quiet $driver]
  } else {
    error "clock_report: cannot read annotation line '$line'"
  }
  # An open output, such as a spare's, gives a NULL net
  if {$net ne "" && $net ne "NULL" && [dict exists $clock_nets [get_full_name $net]]} {
    puts "clock_report: clock net [get_full_name $net] has no parasitics"
    incr bare_clock_nets
  }
}
puts "clock_report: [dict size $clock_nets] clock nets, $unannotated unannotated drivers, $bare_clock_nets on clock nets"
if {$bare_clock_nets > 0} {
  miss "$bare_clock_nets clock nets without parasitics"
}

# Judge the listed spares
# A spare gate or flop takes every input from a tie of the list and drives
# nothing, so that no spare is a sink of a clock tree or reaches the function.
set spare_faults 0
proc spare_miss {text} {
  global spare_faults
  incr spare_faults
  if {$spare_faults <= 20} {
    miss $text
  } else {
    incr ::misses
  }
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}
set block [ord::get_db_block]
dict for {name spare} $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    spare_miss "spare $name is missing"
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $spare master]} {
    spare_miss "spare $name is a $master, listed as [dict get $spare master]"
  }
  if {[dict get $spare role] eq "tie"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      set loads {}
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {$other ne $iterm && [$other isInputSignal]} {
            lappend loads [pin_name $other]
          }
        }
        foreach port [$net getBTerms] {
          lappend loads "port [$port getName]"
        }
      }
      if {[llength $loads] > 0} {
        spare_miss "spare $name output $pin is loaded by [join [lrange [lsort $loads] 0 2] {, }]"
      }
      continue
    }
    if {$net eq "NULL"} {
      spare_miss "spare $name input $pin is unconnected"
      continue
    }
    set drivers {}
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [pin_name $other]
        set driver [[$other getInst] getName]
        if {[dict exists $spares $driver] && [dict get $spares $driver role] eq "tie"} {
          set tied 1
        }
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] ne "OUTPUT"} {
        lappend drivers "port [$port getName]"
      }
    }
    if {$tied && [llength $drivers] == 1} {
      continue
    }
    set source [expr {[llength $drivers] == 0 ? "nothing" : [join $drivers {, }]}]
    if {[get_property [get_pins $name/$pin] is_register_clock]} {
      spare_miss "spare $name has a clock, $pin on [$net getName] is driven by $source"
    } else {
      spare_miss "spare $name input $pin on [$net getName] is driven by $source, not a listed tie"
    }
  }
}

# Set the derate that the specification names
proc apply_derate {percent} {
  set early [expr {1.0 - $percent / 100.0}]
  set late [expr {1.0 + $percent / 100.0}]
  set_timing_derate -early -cell_delay $early
  set_timing_derate -late -cell_delay $late
  set_timing_derate -early -net_delay $early
  set_timing_derate -late -net_delay $late
}

# Latency of the clock's rising edge at a pin
# The smaller of the two arrivals belongs to the rising source edge, whether
# or not the tree inverts it, since every latency is below half a period.
proc latency {pin min_max} {
  set rise [get_property $pin arrival_${min_max}_rise]
  set fall [get_property $pin arrival_${min_max}_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    error "clock_report: no clock arrival at [get_full_name $pin]"
  }
  return [expr {min($rise, $fall)}]
}

# Collect the register and macro clock sinks
proc collect_sinks {} {
  global generation_patterns
  set block [ord::get_db_block]
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    set kind register
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      set kind macro
    }
    set group ""
    foreach {role pattern} $generation_patterns {
      if {[regexp $pattern $inst_name]} {
        set group $role
      }
    }
    if {[llength $clocks] == 0} {
      dict set sinks $name [dict create pin $pin clocks {} kind $kind group $group early 0.0 late 0.0 gate ""]
      continue
    }
    dict set sinks $name [dict create pin $pin clocks $clocks kind $kind group $group \
      early [latency $pin min] late [latency $pin max] gate [gate_of_sink $pin]]
  }
  return $sinks
}

# Find the launch register's clock pin on a path's list of pins
proc first_register_clock {pins} {
  set index 0
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      return $index
    }
    incr index
  }
  return -1
}

# Find the pin that drives a clock pin
# Behind a cell output this is the one input whose arc the constants leave
# enabled, so a divided clock leads through its divider register and clock
# mux to the clk_smp tree.
proc clock_parent {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[get_property $pin direction] eq "input"} {
    if {$net eq ""} {
      return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      set driver [get_ports -quiet -of_objects $net -filter "direction==input"]
    }
    if {[llength $driver] != 1} {
      error "clock_report: net [get_full_name $net] has [llength $driver] drivers"
    }
    return $driver
  }
  set candidates {}
  foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==input"] {
    if {[sta::pin_sim_logic_value $input] ne "X"} {
      continue
    }
    foreach edge [get_timing_edges -from $input -to $pin] {
      if {![$edge is_disabled_constant] && ![$edge is_disabled_constraint]
          && ![$edge is_disabled_preset_clear] && ![$edge is_disabled_cond_default]} {
        lappend candidates $input
        break
      }
    }
  }
  if {[llength $candidates] > 1} {
    set clocked {}
    foreach input $candidates {
      if {[llength [get_property $input clocks]] > 0} {
        lappend clocked $input
      }
    }
    set candidates $clocked
  }
  if {[llength $candidates] != 1} {
    error "clock_report: cannot trace the clock back from [get_full_name $pin]"
  }
  return [lindex $candidates 0]
}

# List the pins from a clock pin back to the clock's port
set chains [dict create]
proc clock_chain {pin} {
  global chains
  set name [get_full_name $pin]
  if {[dict exists $chains $name]} {
    return [dict get $chains $name]
  }
  if {[string first "/" $name] < 0} {
    set chain [list $pin]
  } else {
    set parent [clock_parent $pin]
    if {$parent eq ""} {
      set chain [list $pin]
    } else {
      set chain [linsert [clock_chain $parent] 0 $pin]
    }
  }
  dict set chains $name $chain
  return $chain
}

# Find the clock gates
# Every gate is the kit's integrated clock gate, whose clock output is GCLK.
proc clock_gate_cells {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      lappend gates [get_full_name [sta::db_to_sta_inst $inst]]
    }
  }
  return [lsort $gates]
}
set gate_names [dict create]
foreach gate [clock_gate_cells] {
  dict set gate_names $gate 1
}

# Name the nearest clock gate on a sink's clock path, if any
proc gate_of_sink {pin} {
  global gate_names
  foreach step [lrange [clock_chain $pin] 1 end] {
    if {[string first "/" [get_full_name $step]] < 0} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $step]]
    if {[dict exists $gate_names $cell]} {
      return $cell
    }
  }
  return ""
}

# Read the launch and capture clock pins of paths
# Further timing queries may update the timer and free the path objects, so
# the pins are read at once.
proc path_records {ends} {
  global paths_per_group
  if {[llength $ends] >= $paths_per_group} {
    error "clock_report: a search reached $paths_per_group paths, coverage incomplete"
  }
  set records {}
  foreach end $ends {
    set data_pins [[$end path] pins]
    set launch_index [first_register_clock $data_pins]
    set target [$end target_clk_path]
    if {$launch_index < 0 || $target eq "NULL"} {
      set launch_pin ""
      set capture_pin ""
    } else {
      set launch_pin [lindex $data_pins $launch_index]
      set capture_pin [$target pin]
    }
    lappend records [list [$end min_max] $launch_pin $capture_pin [$end pin]]
  }
  return $records
}

# Measure launch and capture skew on every crossing path
# The worst path to each crossing endpoint names the endpoints, their fan-in
# names the launch registers, and a search from each launch register gives
# its path to every endpoint that it reaches, so each pair of launch and
# capture registers is judged once for setup and once for hold. Where the two
# clock paths part, the difference of late and early arrivals is the common
# path pessimism, credited as the timer does.
proc crossing_skews {sinks label report} {
  global synchronous paths_per_group
  set rows {}
  set port_paths 0
  foreach launch $synchronous {
    foreach capture $synchronous {
      if {$launch eq $capture} {
        continue
      }

      # Find the crossing endpoints and their launch registers
      set endpoints [path_records [find_timing_paths -from [get_clocks $launch] \
        -to [get_clocks $capture] -path_delay min_max -endpoint_path_count 1 \
        -group_path_count $paths_per_group]]
      set starts [dict create]
      foreach record $endpoints {
        lassign $record min_max launch_pin capture_pin end_pin
        if {$launch_pin eq ""} {
          incr port_paths
          continue
        }
        foreach pin [get_fanin -to $end_pin -startpoints_only -flat] {
          set name [get_full_name $pin]
          if {[dict exists $sinks $name] && $launch in [dict get $sinks $name clocks]} {
            dict set starts $name $pin
          }
        }
      }

      # Search from each launch register
      set records {}
      dict for {name pin} $starts {
        lappend records {*}[path_records [find_timing_paths -from $pin -to [get_clocks $capture] \
          -path_delay min_max -endpoint_path_count 1 -group_path_count $paths_per_group]]
      }

      set worst 0.0
      set count 0
      foreach record $records {
        lassign $record min_max launch_pin capture_pin end_pin
        if {$launch_pin eq ""} {
          error "clock_report: a path from a launch register has no launch or capture clock"
        }
        set launch_name [get_full_name $launch_pin]
        set capture_name [get_full_name $capture_pin]
        set end_name [get_full_name $end_pin]
        if {![dict exists $sinks $launch_name] || ![dict exists $sinks $capture_name]} {
          error "clock_report: path $launch_name to $capture_name ends on a pin that is no clock sink"
        }

        # Find the last pin that both clock paths share
        set capture_chain [dict create]
        foreach pin [clock_chain $capture_pin] {
          dict set capture_chain [get_full_name $pin] 1
        }
        set crpr 0.0
        foreach pin [clock_chain $launch_pin] {
          set name [get_full_name $pin]
          if {[dict exists $capture_chain $name]} {
            if {[string first "/" $name] >= 0} {
              set crpr [expr {[latency $pin max] - [latency $pin min]}]
            }
            break
          }
        }

        if {$min_max eq "max"} {
          set launch_latency [dict get $sinks $launch_name late]
          set capture_latency [dict get $sinks $capture_name early]
          set skew [expr {$capture_latency - $launch_latency + $crpr}]
        } else {
          set launch_latency [dict get $sinks $launch_name early]
          set capture_latency [dict get $sinks $capture_name late]
          set skew [expr {$capture_latency - $launch_latency - $crpr}]
        }
        puts $report [format "path %s %s %s -> %s %s launch %.3f capture %.3f crpr %.3f skew %.3f" \
          $label $min_max $launch_name $capture_name $end_name $launch_latency $capture_latency $crpr $skew]
        if {abs($skew) > abs($worst)} {
          set worst $skew
        }
        incr count
      }
      set crossing_endpoints [llength [lsort -unique [lmap record $endpoints {get_full_name [lindex $record 3]}]]]
      lappend rows [list $launch $capture $crossing_endpoints [dict size $starts] $count $worst]
    }
  }
  return [list $rows $port_paths]
}

set report [open $::env(OUT) w]
puts $report "clock report, corner $corner, layout $::env(DEF)"

# Measure with the derate
apply_derate $derate_percent
set sinks [collect_sinks]
lassign [crossing_skews $sinks "derated" $report] derated_rows derated_skipped

# Measure without it
unset_timing_derate
set sinks [collect_sinks]
lassign [crossing_skews $sinks "nominal" $report] nominal_rows nominal_skipped

# Sort the sinks into domains and the generation group
set members [dict create]
set generation {}
set unclocked 0
set spare_sinks 0
dict for {name sink} $sinks {
  set clocks [dict get $sink clocks]
  set latency [dict get $sink late]
  puts $report [format "sink %s %s %s %s %.3f" $name [join $clocks ","] [dict get $sink kind] \
    [expr {[dict get $sink group] eq "" ? "-" : [dict get $sink group]}] $latency]
  if {[dict get $sink group] ne ""} {
    lappend generation [list [dict get $sink group] $name $clocks $latency]
    continue
  }
  set inst_name [get_full_name [get_cells -of_objects [dict get $sink pin]]]
  if {[dict exists $spares $inst_name] && [dict get $spares $inst_name role] eq "flop"} {
    if {[llength $clocks] > 0} {
      spare_miss "spare $inst_name has a clock, [join $clocks {, }] at $name"
    } else {
      incr spare_sinks
      continue
    }
  }
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  if {[llength $clocks] > 1} {
    puts "clock_report: $name is reached by [join $clocks {, }], counted in each"
  }
  foreach clock $clocks {
    dict lappend members $clock [list $name [dict get $sink kind] $latency [dict get $sink gate]]
  }
}
if {$spare_faults > 20} {
  puts "clock_report: [expr {$spare_faults - 20}] more faults of listed spares"
}
if {[dict size $spares] > 0} {
  puts "clock_report: faults of listed spares: $spare_faults, clock pins of spare flops left out: $spare_sinks"
}
if {$unclocked > 0} {
  miss "$unclocked register clock pins reached by no clock"
}

# Find each gate's clock
# A gate passes its clock to the sinks behind it. One whose output carries no
# clock leaves them untimed, so it misses.
set gate_clocks [dict create]
foreach gate [dict keys $gate_names] {
  set clocks [lmap clock [get_property [get_pins $gate/CLK] clocks] {get_name $clock}]
  dict set gate_clocks $gate $clocks
  if {[llength [get_property [get_pins $gate/GCLK] clocks]] == 0} {
    miss "clock gate $gate passes no clock"
  }
}

# List the clock-generation group
puts "clock_report: clock-generation group"
foreach entry [lsort -index 1 $generation] {
  lassign $entry role name clocks latency
  puts [format "  %-16s %-60s %-8s %6.3f ns" $role $name [join $clocks ","] $latency]
}
foreach {role pattern} $generation_patterns {
  if {[lsearch -index 0 $generation $role] < 0} {
    error "clock_report: no register of the clock-generation group matches $role ($pattern)"
  }
}

# Judge insertion delay and skew in each domain
# The gated column counts the sinks behind a clock gate, and the gates column
# the gates that the clock reaches.
puts "clock_report: insertion delay at the $corner corner, without derate"
puts [format "  %-9s %9s %7s %6s %6s %7s %7s %7s %7s" clock registers macros gates gated min mean max skew]
foreach clock $domains {
  if {![dict exists $members $clock]} {
    error "clock_report: clock $clock reaches no register or macro"
  }
  set latencies {}
  set macros 0
  set gated 0
  set worst_sink ""
  foreach member [dict get $members $clock] {
    lassign $member name kind latency gate
    lappend latencies $latency
    if {$kind eq "macro"} {
      incr macros
    }
    if {$gate ne ""} {
      incr gated
    }
    if {$worst_sink eq "" || $latency > [lindex $worst_sink 1]} {
      set worst_sink [list $name $latency]
    }
  }
  set count [llength $latencies]
  set minimum [tcl::mathfunc::min {*}$latencies]
  set maximum [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
  set skew [expr {$maximum - $minimum}]
  set gates 0
  dict for {gate clocks} $gate_clocks {
    if {$clock in $clocks} {
      incr gates
    }
  }
  puts [format "  %-9s %9d %7d %6d %6d %7.3f %7.3f %7.3f %7.3f" $clock [expr {$count - $macros}] $macros \
    $gates $gated $minimum $mean $maximum $skew]
  puts $report [format "domain %s sinks %d macros %d min %.3f mean %.3f max %.3f skew %.3f gates %d gated %d" \
    $clock $count $macros $minimum $mean $maximum $skew $gates $gated]

  if {$skew > $domain_skew_limit} {
    miss [format "%s skew %.3f ns over %.1f ns" $clock $skew $domain_skew_limit]
  }
  if {$corner eq "slow"} {
    if {$clock in $pin_fed} {
      set ceiling [expr {$pin_fed_target + $pin_fed_tolerance}]
      set floor [expr {$pin_fed_target - $pin_fed_tolerance}]
      if {abs($mean - $pin_fed_target) > $pin_fed_mean_tolerance} {
        miss [format "%s mean insertion delay %.3f ns more than %.2f ns from %.1f ns" $clock $mean \
          $pin_fed_mean_tolerance $pin_fed_target]
      }
      if {$minimum < $floor} {
        miss [format "%s insertion delay %.3f ns under %.1f ns" $clock $minimum $floor]
      }
    } else {
      set ceiling $divided_ceiling
    }
    if {$maximum > $ceiling} {
      miss [format "%s insertion delay %.3f ns at %s over %.1f ns" $clock $maximum \
        [lindex $worst_sink 0] $ceiling]
    }
  }
}

# List the sinks of each gate
# Each sink counts under the nearest gate on its clock path.
if {[dict size $gate_clocks] > 0} {
  puts "clock_report: sinks behind each clock gate, without derate"
  puts [format "  %-52s %-9s %6s %7s %7s %7s" gate clock sinks min mean max]
  set behind [dict create]
  dict for {clock list} $members {
    foreach member $list {
      lassign $member name kind latency gate
      if {$gate ne ""} {
        dict lappend behind $gate $latency
      }
    }
  }
  dict for {gate clocks} $gate_clocks {
    if {![dict exists $behind $gate]} {
      puts [format "  %-52s %-9s %6d" $gate [join $clocks ,] 0]
      continue
    }
    set latencies [dict get $behind $gate]
    puts [format "  %-52s %-9s %6d %7.3f %7.3f %7.3f" $gate [join $clocks ,] [llength $latencies] \
      [tcl::mathfunc::min {*}$latencies] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
      [tcl::mathfunc::max {*}$latencies]]
  }
}

# Judge the crossing paths
foreach label {derated nominal} {
  set rows [set ${label}_rows]
  set skipped [set ${label}_skipped]
  puts "clock_report: launch and capture skew on crossing paths, $label"
  puts [format "  %-9s %-9s %9s %9s %7s %7s" launch capture endpoints launchers paths worst]
  foreach row $rows {
    lassign $row launch capture endpoints launchers count worst
    puts [format "  %-9s %-9s %9d %9d %7d %7.3f" $launch $capture $endpoints $launchers $count $worst]
    puts $report [format "crossing %s %s %s endpoints %d launchers %d paths %d worst %.3f" \
      $label $launch $capture $endpoints $launchers $count $worst]
    if {abs($worst) > $crossing_skew_limit} {
      miss [format "%s to %s skew %.3f ns over %.1f ns (%s)" $launch $capture $worst \
        $crossing_skew_limit $label]
    }
  }
  if {$skipped > 0} {
    puts "clock_report: $skipped $label crossing paths start or end at a port, left out"
  }
}
close $report

if {$misses > 0} {
  puts "clock_report: FAIL, $misses misses at the $corner corner"
  exit 1
}
puts "clock_report: PASS at the $corner corner"
