# Clock tree trim on the routed layout

set ::clock_tree_built 1
source [file dirname [info script]]/design.tcl
open_stage 7_route slow
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Aims in ns at the slow corner
# The pin-fed trees aim at the 2.7 ns that the chip balances the ADC capture
# and DAC blocks to, and the divided trees at clk_smp's trimmed latency. The
# trees of a clock's gates aim at the same figure as its own tree. Sign-off's
# extraction puts the means up to 0.02 ns earlier than this step measures, so
# the pin-fed aim lies that much above the target. A tree within the tolerance
# of its aim is left alone, and an SRAM clock pin is delayed where it comes
# more than sram_gap before its clock's mean.
set pin_fed_aim 2.72
set tolerance 0.01
set sram_gap 0.08

# Cells that the trim may place or swap in a tree's root chain
set delay_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Cell that drives each clock's trees
# The clk_smp trunk buffer stands behind the early branch to the dividers, so
# its trees delay clk_smp alone. The divided clocks and clk_cfg start at the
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

# Find the trees of each clock and their feed buffers
# Each clock has a tree of its own name, and each coarse gate one more, named
# after its unit. Every tree hangs on its clock's head through a feed buffer
# of its own, and its root chain follows that buffer. The feed buffers keep
# their size, since another size would change the head's load and move the
# clock's other trees. The path back from a
# gate's clock pin passes its tree's chain and feed buffer and ends at the
# head, for a load gate through its clock's shared load feed and its tree.
set trees {}
set clock_of_tree [dict create]
foreach clock {clk_smp clk_half clk_q clk_cfg} {
  set head [$block findInst $head_of($clock)]
  foreach iterm [net_loads [output_net $head]] {
    if {[regexp "^${clock}_feed" [[$iterm getInst] getName]]} {
      set feed_of($clock) [$iterm getInst]
    }
  }
  if {![info exists feed_of($clock)]} {
    error "trim: no feed buffer of the $clock tree at its head"
  }
  lappend trees $clock
  dict set clock_of_tree $clock $clock
}
set gate_tree_of [dict create]
foreach gate [clock_gates coarse] {
  set tree [gate_tree_name $gate]
  set inst [driver_of $gate CLK]
  while {$inst ne "NULL" && ![regexp "^${tree}_feed" [$inst getName]]} {
    set inst [driver_of $inst A]
  }
  set clock ""
  if {$inst ne "NULL"} {
    set feed_of($tree) $inst
    set head [driver_of $inst A]
    set heads [lmap name {clk_smp clk_half clk_q clk_cfg} {set head_of($name)}]
    while {$head ne "NULL" && [$head getName] ni $heads && [$head findITerm A] ne "NULL"} {
      set head [driver_of $head A]
    }
    foreach name {clk_smp clk_half clk_q clk_cfg} {
      if {$head ne "NULL" && [$head getName] eq $head_of($name)} {
        set clock $name
      }
    }
  }
  if {$clock eq ""} {
    error "trim: [$gate getName] is not fed from the head of a clock"
  }
  lappend trees $tree
  dict set clock_of_tree $tree $clock
  dict set gate_tree_of $tree $gate
}

# Registers that generate clocks, left out of the means as in the clock report
set generation_patterns {
  {^u_clocks[./]u_divider_reset_sync[./]}
  {^u_clocks[./][^./]*half_divided}
  {^u_clocks[./][^./]*quarter_divided}
}

# Collect the register and SRAM clock pins of each clock and tree
# A sink behind a coarse gate belongs to the gate's tree and every other one
# to its clock's own tree.
proc collect_sinks {} {
  global generation_patterns gate_tree_of tree_sinks
  set in_gate_tree [dict create]
  dict for {tree gate} $gate_tree_of {
    foreach iterm [sinks_behind [[$gate findITerm GCLK] getNet]] {
      dict set in_gate_tree [$iterm getInst] $tree
    }
  }
  set sinks [dict create]
  set tree_sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set inst_name [$inst getName]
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
    set clock [get_name [lindex $clocks 0]]
    dict lappend sinks $clock $pin
    set tree [expr {[dict exists $in_gate_tree $inst] ? [dict get $in_gate_tree $inst] : $clock}]
    dict lappend tree_sinks $tree $pin
  }
  return $sinks
}

# Latency of the rising clock edge at a pin, without derate
proc latency {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Mean latency of a list of sinks
proc mean_of {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [latency $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Mean latency of a clock's sinks, and of a tree's
proc mean_latency {clock} {
  global sinks
  return [mean_of [dict get $sinks $clock]]
}
proc tree_latency {tree} {
  global tree_sinks
  return [mean_of [dict get $tree_sinks $tree]]
}

# Print the latencies of every clock and tree
proc report_latencies {label} {
  global sinks tree_sinks trees clock_of_tree
  puts [format "trim: %-6s %-9s %-24s %6s %7s %7s %7s" $label clock tree sinks min mean max]
  foreach clock {clk_smp clk_half clk_q clk_cfg} {
    set values [lmap pin [dict get $sinks $clock] {latency $pin}]
    puts [format "trim: %-6s %-9s %-24s %6d %7.3f %7.3f %7.3f" $label $clock all [llength $values] \
      [tcl::mathfunc::min {*}$values] [mean_latency $clock] [tcl::mathfunc::max {*}$values]]
    foreach tree $trees {
      if {[dict get $clock_of_tree $tree] ne $clock || ![dict exists $tree_sinks $tree]} {
        continue
      }
      set values [lmap pin [dict get $tree_sinks $tree] {latency $pin}]
      puts [format "trim: %-6s %-9s %-24s %6d %7.3f %7.3f %7.3f" $label $clock $tree [llength $values] \
        [tcl::mathfunc::min {*}$values] [tree_latency $tree] [tcl::mathfunc::max {*}$values]]
    }
  }
}

# Tell whether a cell belongs to a tree's root chain
proc in_chain {inst tree} {
  return [regexp "^${tree}_(delay|trim)" [$inst getName]]
}

# Find the loads of a tree's feed buffer
proc tree_entry {tree} {
  global feed_of
  return [net_loads [output_net $feed_of($tree)]]
}

# List the delay cells of a tree's root chain
# The chain runs from the feed buffer through cells of one load each that the
# tree step or an earlier trim placed.
proc root_chain {tree} {
  set chain {}
  set inst NULL
  foreach iterm [tree_entry $tree] {
    if {[in_chain [$iterm getInst] $tree]} {
      set inst [$iterm getInst]
    }
  }
  while {$inst ne "NULL" && [in_chain $inst $tree]} {
    lappend chain $inst
    set loads [net_loads [output_net $inst]]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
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
proc consider {tree aim insert swaps} {
  global best
  set undo [swap_masters $swaps]
  set error [expr {abs($aim - [tree_latency $tree])}]
  if {$error < [lindex $best 0] - 0.002} {
    set best [list $error $insert $swaps]
  }
  swap_masters $undo
}

# Bring a tree's mean latency to its aim
# Each step tries every other master on each cell of the root chain, and a
# new cell behind the feed buffer in every delay master. Where neither reaches
# the aim, it tries pairs: the new cell with one swap, and two swaps. A small
# gap can lie below the delay of any one cell and above the step of any one
# swap. The step keeps the one change that brings the mean nearest the aim,
# and where none brings it nearer, the tree stays as it is.
proc trim_tree {tree aim} {
  global block delay_masters tolerance dbu changed best
  set steps 0
  set mean [tree_latency $tree]
  while {abs($aim - $mean) > $tolerance && $steps < 4} {
    set best [list [expr {abs($aim - $mean)}] {} {}]
    set chain [root_chain $tree]

    # Try a swap on each chain cell
    foreach inst $chain {
      foreach master $delay_masters {
        if {$master ne [[$inst getMaster] getName]} {
          consider $tree $aim {} [list $inst $master]
        }
      }
    }

    # Try a new cell behind the feed buffer, alone and with a swap
    set loads [tree_entry $tree]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set cell [insert_buffer -buffer_cell sg13g2_buf_1 \
      -load_pins [lmap iterm $loads {sta::db_to_sta_pin $iterm}] \
      -buffer_name ${tree}_trim -net_name ${tree}_trimmed \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    foreach master $delay_masters {
      replace_cell $cell $master
      consider $tree $aim $master {}
    }
    if {[lindex $best 0] > $tolerance} {
      foreach master $delay_masters {
        replace_cell $cell $master
        foreach inst $chain {
          foreach other $delay_masters {
            if {$other ne [[$inst getMaster] getName]} {
              consider $tree $aim $master [list $inst $other]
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
        error "trim: the trial cell of $tree is not one instance"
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
                consider $tree $aim {} [list $first $master $second $other]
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
    set mean [tree_latency $tree]
    puts [format "trim: %s %s, mean %.3f ns" $tree [join $change {, }] $mean]
    incr steps
  }
  puts [format "trim: %s mean %.3f ns against %.3f ns after %d changes" $tree $mean $aim $steps]
  return $mean
}

# Trim every tree of a clock to one aim
proc trim_clock {clock aim} {
  global trees clock_of_tree
  foreach tree $trees {
    if {[dict get $clock_of_tree $tree] eq $clock} {
      trim_tree $tree $aim
    }
  }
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

  trim_clock clk_smp $pin_fed_aim
  set smp_mean [mean_latency clk_smp]
  trim_clock clk_cfg $pin_fed_aim
  trim_clock clk_half $smp_mean
  trim_clock clk_q $smp_mean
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
