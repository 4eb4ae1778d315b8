# Clock tree trim on the routed layout

set ::clock_tree_built 1
source [file dirname [info script]]/design.tcl
open_stage 7_route slow
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Aims in ns at the slow corner
# The pin-fed trees aim at the 2.7 ns that the chip balances the ADC capture
# and DAC blocks to, and the divided trees at clk_smp's trimmed latency. A tree
# within the tolerance of its aim is left alone, and an SRAM clock pin is
# delayed where it comes more than sram_gap before its clock's mean.
set pin_fed_aim 2.7
set tolerance 0.01
set sram_gap 0.08

# Cells that the trim may place or swap in a tree's root chain
set delay_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Cell that drives each tree's root chain
# The clk_smp trunk buffer stands behind the early branch to the dividers, so
# its chain delays clk_smp alone. The divided clocks and clk_cfg start at the
# output of their clock muxes, so a trim delays them alike in both modes.
set head_of(clk_smp) [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clk_smp_trunk*] 0]
set head_of(clk_half) u_clocks.u_half_mux.u_cell
set head_of(clk_q) u_clocks.u_q_mux.u_cell
set head_of(clk_cfg) u_clocks.u_cfg_mux.u_cell
foreach clock {clk_smp clk_half clk_q clk_cfg} {
  if {$head_of($clock) eq "" || [$block findInst $head_of($clock)] eq "NULL"} {
    error "trim: no head cell of the $clock tree"
  }
}

# Registers that generate clocks, left out of the means as in the clock report
set generation_patterns {
  {^u_clocks[./]u_divider_reset_sync[./]}
  {^u_clocks[./][^./]*half_divided}
  {^u_clocks[./][^./]*quarter_divided}
}

# Collect the register and SRAM clock pins of each clock
proc collect_sinks {} {
  global generation_patterns
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    set generating 0
    foreach pattern $generation_patterns {
      if {[regexp $pattern $inst_name]} {
        set generating 1
      }
    }
    set clocks [get_property $pin clocks]
    if {$generating || [llength $clocks] != 1} {
      continue
    }
    dict lappend sinks [get_name [lindex $clocks 0]] $pin
  }
  return $sinks
}

# Latency of the rising clock edge at a pin, without derate
proc latency {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Mean latency of a clock's sinks
proc mean_latency {clock} {
  global sinks
  set sum 0.0
  foreach pin [dict get $sinks $clock] {
    set sum [expr {$sum + [latency $pin]}]
  }
  return [expr {$sum / [llength [dict get $sinks $clock]]}]
}

# Print the latencies of every clock
proc report_latencies {label} {
  global sinks
  puts [format "trim: %-6s %-9s %6s %7s %7s %7s" $label clock sinks min mean max]
  foreach clock {clk_smp clk_half clk_q clk_cfg} {
    set values [lmap pin [dict get $sinks $clock] {latency $pin}]
    puts [format "trim: %-6s %-9s %6d %7.3f %7.3f %7.3f" $label $clock [llength $values] \
      [tcl::mathfunc::min {*}$values] [mean_latency $clock] [tcl::mathfunc::max {*}$values]]
  }
}

# Find the output net of an instance
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# List the input pins on a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# List the delay cells of a tree's root chain
# The chain runs from the head cell through cells of one load each that the
# tree step or an earlier trim placed.
proc root_chain {clock} {
  global block head_of
  set chain {}
  set inst [$block findInst $head_of($clock)]
  while {1} {
    set loads [net_loads [output_net $inst]]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp "^${clock}_(delay|trim)" [$inst getName]]} {
      break
    }
    lappend chain $inst
  }
  return $chain
}

# Swap the masters of chain cells
# Each swap is a cell and its new master, and the list of old masters comes
# back so that the swaps can be undone.
proc swap_masters {swaps} {
  set undo {}
  foreach {inst master} $swaps {
    lappend undo $inst [[$inst getMaster] getName]
    replace_cell [sta::db_to_sta_inst $inst] $master
  }
  return $undo
}

# Keep the change that brings the mean nearest the aim
proc consider {clock aim insert swaps} {
  global best
  set undo [swap_masters $swaps]
  set error [expr {abs($aim - [mean_latency $clock])}]
  if {$error < [lindex $best 0] - 0.002} {
    set best [list $error $insert $swaps]
  }
  swap_masters $undo
}

# Bring a tree's mean latency to its aim
# Each step tries every other master on each cell of the root chain, and a
# new cell behind the head cell in every delay master. Where neither reaches
# the aim, it tries pairs: the new cell with one swap, and two swaps. A small
# gap can lie below the delay of any one cell and above the step of any one
# swap. The step keeps the one change that brings the mean nearest the aim,
# and where none brings it nearer, the tree stays as it is.
proc trim_tree {clock aim} {
  global block head_of delay_masters tolerance dbu changed best
  set steps 0
  set mean [mean_latency $clock]
  while {abs($aim - $mean) > $tolerance && $steps < 4} {
    set best [list [expr {abs($aim - $mean)}] {} {}]
    set chain [root_chain $clock]

    # Try a swap on each chain cell
    foreach inst $chain {
      foreach master $delay_masters {
        if {$master ne [[$inst getMaster] getName]} {
          consider $clock $aim {} [list $inst $master]
        }
      }
    }

    # Try a new cell behind the head cell, alone and with a swap
    set head [$block findInst $head_of($clock)]
    set loads [net_loads [output_net $head]]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set cell [insert_buffer -buffer_cell sg13g2_buf_1 \
      -load_pins [lmap iterm $loads {sta::db_to_sta_pin $iterm}] \
      -buffer_name ${clock}_trim -net_name ${clock}_trimmed \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    foreach master $delay_masters {
      replace_cell $cell $master
      consider $clock $aim $master {}
    }
    if {[lindex $best 0] > $tolerance} {
      foreach master $delay_masters {
        replace_cell $cell $master
        foreach inst $chain {
          foreach other $delay_masters {
            if {$other ne [[$inst getMaster] getName]} {
              consider $clock $aim $master [list $inst $other]
            }
          }
        }
      }
    }
    set insert [lindex $best 1]
    if {$insert ne ""} {
      replace_cell $cell $insert
      lappend changed [sta::sta_to_db_inst $cell]
      set change [list "new [get_full_name $cell] as $insert"]
    } else {
      if {[llength $cell] != 1} {
        error "trim: the trial cell of $clock is not one instance"
      }
      remove_buffers [list $cell]
      set change {}
    }

    # Try two swaps
    if {[lindex $best 0] > $tolerance && $insert eq ""} {
      foreach first $chain {
        foreach second [lrange $chain [expr {[lsearch $chain $first] + 1}] end] {
          foreach master $delay_masters {
            if {$master eq [[$first getMaster] getName]} {
              continue
            }
            foreach other $delay_masters {
              if {$other ne [[$second getMaster] getName]} {
                consider $clock $aim {} [list $first $master $second $other]
              }
            }
          }
        }
      }
    }

    # Apply the chosen swaps
    set swaps [lindex $best 2]
    if {$insert eq "" && [llength $swaps] == 0} {
      break
    }
    swap_masters $swaps
    foreach {inst master} $swaps {
      lappend changed $inst
      lappend change "[$inst getName] as $master"
    }
    set mean [mean_latency $clock]
    puts [format "trim: %s %s, mean %.3f ns" $clock [join $change {, }] $mean]
    incr steps
  }
  puts [format "trim: %s mean %.3f ns against %.3f ns after %d changes" $clock $mean $aim $steps]
  return $mean
}

# Delay the SRAM clock pins that come early
proc trim_srams {} {
  global block sinks sram_gap dbu changed
  foreach clock [dict keys $sinks] {
    set mean [mean_latency $clock]
    foreach pin [dict get $sinks $clock] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set added 0
      while {$mean - [latency $pin] > $sram_gap && $added < 3} {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set cell [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
          -buffer_name ${clock}_trim_sram -net_name ${clock}_trimmed_sram \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
        lappend changed [sta::sta_to_db_inst $cell]
        incr added
      }
      if {$added > 0} {
        puts [format "trim: %s at %.3f ns after %d cells" [get_full_name $pin] [latency $pin] $added]
      }
    }
  }
}

# Time the trees without derate on the extracted wires
# The insertion delay targets are nominal figures.
proc measure {name} {
  global sinks
  extract_corners $name slow
  unset_timing_derate
  set sinks [collect_sinks]
}

measure 7_trim_before
report_latencies before

# Trim, legalize and route in rounds
# A round measures on the extracted wires, changes the root chains, routes
# the nets that it touched and extracts again. The new nets have no extracted
# wires until then, so a tree can need another round.
set round 0
set rounds_changed 0
while {$round < 4} {
  incr round
  set changed {}
  remove_fillers
  global_route -start_incremental

  set smp_mean [trim_tree clk_smp $pin_fed_aim]
  trim_tree clk_cfg $pin_fed_aim
  trim_tree clk_half $smp_mean
  trim_tree clk_q $smp_mean
  trim_srams

  set changed [lsort -unique $changed]
  puts "trim: round $round, [llength $changed] new or resized cells"

  # Legalize the changed cells alone
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Destroy the wires of the nets that the changes touch
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Add the nets that lost their wires in a trial
  # A swap that was tried and undone leaves its nets without detailed wires.
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched [$net getName] $net
    }
  }
  puts "trim: [dict size $touched] nets to route again"

  global_route -end_incremental -congestion_report_file $build_dir/7_trim_congestion.rpt
  if {[dict size $touched] > 0} {
    detailed_route -output_drc $build_dir/7_trim_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
    check_antennas
  }
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  check_placement
  if {[dict size $touched] == 0} {
    break
  }
  incr rounds_changed
  measure 7_trim_round$round
  report_latencies round$round
}
report_latencies after
puts "trim: $rounds_changed rounds changed the layout"

save_stage 7_trim
