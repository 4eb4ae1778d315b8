# Scan chain stitching

source [file dirname [info script]]/design.tcl
open_stage 4_spares slow
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 8

# Read the spare list
# Spare cells stay off the chains and the scan enable tree, and keep their
# open outputs.
set spares [dict create]
set spare_file [open $build_dir/spares.tsv]
set header [gets $spare_file]
if {$header ne [join {instance master role cluster x_um y_um} "\t"]} {
  error "scan_stitch: $build_dir/spares.tsv has no spare list header"
}
while {[gets $spare_file line] >= 0} {
  set fields [split $line "\t"]
  set inst [$block findInst [lindex $fields 0]]
  if {[llength $fields] != 6 || $inst eq "NULL"} {
    error "scan_stitch: spare list line '$line' names no instance of the design"
  }
  dict set spares $inst [lindex $fields 2]
}
close $spare_file
puts "scan_stitch: [dict size $spares] spare cells left alone"

# Find the coarse gate's subtree of each flop
# A coarse gate drives a subtree of its own that the clock tree step feeds and
# trims apart from the rest of its clock, so its flops count as another clock
# tree. The gates that synthesis infers stay leaves of their clock's tree, and
# their flops belong to it.
set clock_of [register_clocks]
foreach inst [dict keys $spares] {
  dict unset clock_of $inst
}
set tree_of [dict create]
dict for {inst clock} $clock_of {
  dict set tree_of $inst $clock
}
foreach gate [clock_gates coarse] {
  foreach iterm [sinks_behind [[$gate findITerm GCLK] getNet]] {
    set inst [$iterm getInst]
    if {[dict exists $tree_of $inst]} {
      dict set tree_of $inst "[dict get $clock_of $inst] [gate_tree_name $gate]"
    }
  }
}

# Order the scan flops of each clock tree by location
# Rows of the core are read in bands 60 um high, alternately west to east and
# east to west, so neighbours in a chain are neighbours on the die. The trees
# of a clock follow each other, the ungated one first.
set band_height [expr {60 * $dbu}]
set clock_order {clk_smp clk_half clk_q clk_cfg}
set ordered {}
foreach clock $clock_order {
  set trees {}
  foreach tree [dict values $tree_of] {
    if {[lindex $tree 0] eq $clock} {
      lappend trees $tree
    }
  }
  foreach tree [lsort -unique $trees] {
    set keyed {}
    dict for {inst inst_tree} $tree_of {
      if {$inst_tree ne $tree || ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set band [expr {$y / $band_height}]
      lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
    puts "scan_stitch: [join $tree { behind }] has [llength $keyed] scan flops"
  }
}

# Find a net that an output pin drives, making one if it is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Make a cell next to another cell
proc cell_beside {master_name name neighbour} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  lassign [$neighbour getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# Find the net behind an input port's buffer, adding the buffer if there is none
# Placement buffered only the ports that had loads, so the scan inputs and
# the scan enable get their buffers here, beside their pins. The new names
# hold no brackets, which parasitics readers take for a bus index. The port's
# own net is kept from timing repair, as in placement.
proc port_side_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
    return [output_net [[lindex $loads 0] getInst] X]
  }
  set name [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] ${name}_buffer]
  set core [$block getCoreArea]
  lassign [[$bterm getBBox] ll] x y
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]
  $buffer setPlacementStatus PLACED
  set buffered_net [odb::dbNet_create $block ${name}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered_net
  $net setDoNotTouch 1
  return $buffered_net
}

# Tell whether a flop has a functional reset
# Flops without one have their reset pin tied high by a tie cell.
proc has_reset {flop} {
  set driver [driver_of $flop RESET_B]
  return [expr {$driver ne "NULL" && ![string match sg13g2_tie* [[$driver getMaster] getName]]}]
}

# Cut the order into eight chains of equal length
set chain_length [expr {int(ceil([llength $ordered] / double($chain_count)))}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_flops($chain) [lrange $ordered [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
}

# Give each chain a flop with a reset
# The data-path registers behind a gate have no reset, and a chain of them
# alone would show an unknown scan output after reset. Such a chain takes the
# flop with a reset nearest its last flop from the nearest chain that keeps
# another one.
proc reset_flops {flops} {
  return [lmap flop $flops {expr {[has_reset $flop] ? $flop : [continue]}}]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[llength [reset_flops $chain_flops($chain)]] > 0} {
    continue
  }
  lassign [[lindex $chain_flops($chain) end] getLocation] end_x end_y
  set taken ""
  for {set step 1} {$step < $chain_count && $taken eq ""} {incr step} {
    foreach donor [list [expr {$chain - $step}] [expr {$chain + $step}]] {
      if {$donor < 0 || $donor >= $chain_count || $taken ne ""} {
        continue
      }
      set candidates [lrange [reset_flops $chain_flops($donor)] 0 end-1]
      set nearest ""
      foreach flop $candidates {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
          set nearest [list $flop $distance]
        }
      }
      if {$nearest ne ""} {
        set taken [lindex $nearest 0]
        set index [lsearch -exact $chain_flops($donor) $taken]
        set chain_flops($donor) [lreplace $chain_flops($donor) $index $index]
        lappend chain_flops($chain) $taken
        puts "scan_stitch: chain $chain takes [$taken getName] from chain $donor for its end"
      }
    }
  }
  if {$taken eq ""} {
    error "scan_stitch: no chain can give chain $chain a flop with a reset"
  }
}

# Stitch the chains
# A lockup latch, open while the launching clock is low, goes between two
# flops on different clock trees, so the capture edge of the later tree cannot
# take the new data in the same shift cycle. A coarse gate's subtree is
# another tree, since each one is trimmed apart from the rest of its clock.
set lockup_count 0
set chain_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops $chain_flops($chain)

  # Move the last flop with a reset to the chain's end
  # In functional mode scan_out shows that flop, so it is known after reset.
  # It comes from the chain's last clock tree, or else from the nearest tree
  # before it. Data-path registers behind a gate have no reset, and a tree of
  # them can end a chain. The interpolator's registers are passed over where
  # the chain has another, since they take words of the delay memory, which no
  # reset clears, in the first cycles after a reset.
  set last_index -1
  foreach skipped {{^u_realtime[./]u_interp[./]} {^$}} {
    for {set i [expr {[llength $flops] - 1}]} {$i >= 0 && $last_index < 0} {incr i -1} {
      set flop [lindex $flops $i]
      if {[has_reset $flop] && ![regexp $skipped [$flop getName]]} {
        set last_index $i
      }
    }
  }
  if {$last_index < 0} {
    error "scan_stitch: chain $chain has no flop with a reset"
  }
  set flops [linsert [lreplace $flops $last_index $last_index] end [lindex $flops $last_index]]

  set previous_net [port_side_net "scan_in\[$chain\]"]
  set previous_flop {}
  set clocks {}
  foreach flop $flops {
    set clock [dict get $clock_of $flop]
    if {$previous_flop ne {} && [dict get $tree_of $previous_flop] ne [dict get $tree_of $flop]} {
      set latch [cell_beside sg13g2_dllrq_1 scan_lockup_$lockup_count $previous_flop]
      set tie [cell_beside sg13g2_tiehi scan_lockup_tie_$lockup_count $previous_flop]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [output_net $tie L_HI]
      set previous_net [output_net $latch Q]
      incr lockup_count
    }
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    [$flop findITerm SCD] connect $previous_net
    set previous_net [output_net $flop Q]
    set previous_flop $flop
  }

  # Drive the scan output from the last flop
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set driver_input [$driver findITerm A]
  $driver_input disconnect
  $driver_input connect $previous_net
  puts "scan_stitch: chain $chain has [llength $flops] flops on [join $clocks {, }], last [[lindex $flops end] getName]"
  lappend chain_lines [concat $chain [lmap flop $flops {string map {\\ {}} [$flop getName]}]]
}
puts "scan_stitch: $lockup_count lockup latches"

# Write the chains for the shift simulation
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# Scan chains of $::env(TOP), one a line: chain index, then the scan flops from scan_in to scan_out"
puts $chain_file "# Lockup latches and buffers between the flops are not listed."
foreach line $chain_lines {
  puts $chain_file [join $line " "]
}
close $chain_file
puts "scan_stitch: wrote $build_dir/scan_chains.txt"

# Remove ties and buffers that drive nothing now
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(tielo|buf_)} [[$inst getMaster] getName]] || [dict exists $spares $inst]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

# Build the scan enable tree
# Every level groups its loads by eight, the cells' fanout limit, and puts a
# buffer at the middle of each group, until the port can drive what is left.
# The shift clock is slow, so small buffers serve the leaves. The clock gates'
# test enables join the tree beside the flops' scan enables, so every gate is
# open while the chains shift.
set loads {}
foreach inst [$block getInsts] {
  if {[dict exists $spares $inst]} {
    continue
  }
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || [is_clock_gate $inst]} {
    set iterm [$inst findITerm SCE]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    lappend loads $iterm
  }
}
set level 0
while {[llength $loads] > 8} {
  set next_loads {}
  set index 0
  foreach group [location_groups $loads 8] {
    set buffer_master [expr {$level == 0 ? "sg13g2_buf_1" : "sg13g2_buf_4"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] scan_en_buffer_${level}_$index]
    set net [odb::dbNet_create $block scan_en_${level}_$index]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    lappend next_loads [$buffer findITerm A]
    incr index
  }
  puts "scan_stitch: scan_en level $level has $index buffers"
  set loads $next_loads
  incr level
}
set scan_en_net [port_side_net scan_en]
foreach iterm $loads {
  $iterm connect $scan_en_net
}

# Legalize the new cells and join their supplies
global_connect
detailed_placement
check_placement

# Report utilization as the floorplan defines it
# Cells at placement over the core less macros and the keep-out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set keepout_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set overlap_x [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set overlap_y [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  set keepout_area [expr {$keepout_area + double($overlap_x) * $overlap_y / $dbu / $dbu}]
}
set spare_area 0.0
foreach inst [dict keys $spares] {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set free_area [expr {$core_area - $macro_area - $keepout_area}]
puts [format "scan_stitch: cells %.0f um2, utilization %.1f%% with the spares, %.1f%% without" $cell_area \
  [expr {100.0 * $cell_area / $free_area}] [expr {100.0 * ($cell_area - $spare_area) / $free_area}]]

save_stage 5_scan_stitch
