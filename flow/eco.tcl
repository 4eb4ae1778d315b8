# Timing repair on the routed layout

set ::clock_tree_built 1
source [file dirname [info script]]/design.tcl
open_stage 7_trim {slow fast}
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Margins of the repair in ns
# Sign-off extracts with the same rules and scales each corner alike. Its hold
# slacks came within 0.01 ns of these and its setup slacks up to 0.1 ns
# higher, so the repairs keep only a small margin, and the SRAM clock pins get
# no more hold uncertainty than the constraints give them.
set setup_margin 0.0
set hold_margin 0.02
set sram_hold_margin $hold_margin

# Time every mode on the extracted wires of each corner
# Each mode reads its own constraints and each scene the parasitics of its own
# corner, so every figure below is that of one mode at one corner.
extract_corners 7_eco_before {slow fast}
time_modes {slow fast} $build_dir/7_eco_before
set scenes {}
foreach mode [timed_modes] {
  lappend scenes ${mode}_slow ${mode}_fast
}

# Count the checks of a scene that fail
proc count_failing {scene kind} {
  with_output_to_variable report {report_check_types -scenes $scene -violators $kind}
  return [regexp -all {\(VIOLATED\)} $report]
}

# Print the figures of every scene and list what misses
# Each miss is a scene and a kind: setup, hold or electrical.
proc report_scenes {label} {
  global scenes setup_margin hold_margin
  set misses {}
  puts [format "eco: %-6s %-10s %8s %8s %8s %8s %5s %5s %6s" $label scene setup tns hold tns slew cap fanout]
  foreach scene $scenes {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    set slew [count_failing $scene -max_slew]
    set load [count_failing $scene -max_capacitance]
    set fanout [count_failing $scene -max_fanout]
    puts [format "eco: %-6s %-10s %8.3f %8.3f %8.3f %8.3f %5d %5d %6d" $label $scene \
      $setup [total_negative_slack -max -scene $scene] $hold [total_negative_slack -min -scene $scene] \
      $slew $load $fanout]
    if {$setup < $setup_margin} {
      lappend misses "$scene setup"
    }
    if {$hold < $hold_margin} {
      lappend misses "$scene hold"
    }
    if {$slew + $load + $fanout > 0} {
      lappend misses "$scene electrical"
    }
  }
  return $misses
}

set misses [report_scenes before]
report_gating_checks eco $scenes

# Keep the routed layout where nothing misses
if {[llength $misses] == 0} {
  puts "eco: nothing misses, so 7_eco is the trimmed layout unchanged"
  foreach suffix {odb def} {
    file copy -force $build_dir/7_trim.$suffix $build_dir/7_eco.$suffix
  }
  exit
}

# Repair, route and time again in rounds
# A round repairs on the extracted wires, routes the nets that it touched and
# extracts them. The nets that a repair adds have no extracted wires until
# then, so an end can still come out short of the margin and take another
# round.
proc repair_round {misses} {
  global block scenes build_dir setup_margin hold_margin

  # Note each cell's master before the repairs
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Repair slew, load and fanout, then setup by sizing, then hold
  # Each repair runs only for a kind that misses. The repair of slew and load
  # also buffers nets against crosstalk, which no limit asks for.
  remove_fillers
  global_route -start_incremental
  if {[lsearch -glob $misses "* electrical"] >= 0} {
    repair_design
  }
  if {[lsearch -glob $misses "* setup"] >= 0} {
    repair_timing -setup -setup_margin $setup_margin -sequence size -skip_last_gasp
  }
  if {[lsearch -glob $misses "* hold"] >= 0} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
  }

  # Pad the hold misses that the repair left
  # repair_timing can leave a few ends short of the margin. A delay cell goes
  # before each such pin, and comes out again where it breaks setup.
  set padded [dict create]
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_margin -group_path_count 100] {
      set pin [$path pin]
      set name [get_full_name $pin]
      if {[dict exists $padded $name]} {
        continue
      }
      dict set padded $name 1
      set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name eco_hold -net_name eco_hold]
      if {[worst_slack -max] < $setup_margin} {
        remove_buffers [list $cell]
        puts "eco: no room for a delay cell before $name"
      } else {
        puts "eco: delay cell before $name"
      }
    }
  }

  # Find the new and resized cells
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  }
  puts "eco: [llength $changed] new or resized cells"

  # Legalize the changed cells alone
  # Every other placed cell is locked while the legalizer runs, and placed
  # again after it.
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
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
  puts "eco: [dict size $touched] nets to route again"

  # Route the touched nets
  global_route -end_incremental -congestion_report_file $build_dir/7_eco_congestion.rpt
  detailed_route -output_drc $build_dir/7_eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
  check_antennas

  # Fill the rows without decap cells
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  check_placement
}

set round 0
while {[llength $misses] > 0 && $round < 3} {
  incr round
  puts "eco: round $round repairs [join $misses {, }]"
  repair_round $misses
  extract_corners 7_eco_after {slow fast}
  set misses [report_scenes after]
}
if {[llength $misses] > 0} {
  puts "eco: still missing [join $misses {, }] after $round rounds"
}
if {$round > 0} {
  report_gating_checks eco $scenes
}

save_stage 7_eco
