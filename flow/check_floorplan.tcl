# Floorplan and scan check

source [file dirname [info script]]/design.tcl
set flow_dir [file dirname [info script]]
set check_script [file tail [info script]]
set layout_def $build_dir/place.def
if {[info exists ::env(CHECK_DEF)]} {
  set layout_def $::env(CHECK_DEF)
}
puts "check_floorplan: reading $layout_def"

# Read the kit and the placed design
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $layout_def
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set failures 0

# Read the spare list
# The checks that judge every register or cell skip exactly these instances.
if {![info exists ::env(SPARES)]} {
  puts "check_floorplan: FAIL no spare list given in SPARES"
  exit 1
}
set spare_role [dict create]
set spare_master [dict create]
set spare_cluster [dict create]
set spare_file [open $::env(SPARES)]
if {[gets $spare_file] ne [join {instance master role cluster x_um y_um} "\t"]} {
  puts "check_floorplan: FAIL $::env(SPARES) has no spare list header"
  exit 1
}
while {[gets $spare_file line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 6 || [lindex $fields 2] ni {gate flop tie} || ![string is integer -strict [lindex $fields 3]]} {
    puts "check_floorplan: FAIL unparsed spare list line '$line'"
    exit 1
  }
  lassign $fields name master role cluster
  dict set spare_role $name $role
  dict set spare_master $name $master
  dict set spare_cluster $name $cluster
}
close $spare_file
puts "check_floorplan: [dict size $spare_role] spares listed in $::env(SPARES)"
proc is_spare {inst} {
  global spare_role
  return [dict exists $spare_role [$inst getName]]
}

# Record one check's outcome
# A check that cannot run counts as failed.
proc check {name body} {
  global failures
  if {[catch {uplevel 1 $body} problem]} {
    puts "check_floorplan: FAIL $name: $problem"
    incr failures
  } else {
    puts "check_floorplan: pass $name"
  }
}

# Check the outline
check "aspect ratio 1.6" {
  set ratio [expr {$die_width / $die_height}]
  if {abs($ratio - 1.6) > 0.005} {
    error [format "die %.2f x %.2f um is %.3f to 1" $die_width $die_height $ratio]
  }
}

# Find the keep-out from the outline
set keepout [list [$die xMin] [$die yMin] \
  [expr {[$die xMin] + [$die dx] / 5}] [expr {[$die yMin] + [$die dy] / 4}]]

# Tell whether a box enters the keep-out
proc in_keepout {box} {
  global keepout
  lassign $keepout x1 y1 x2 y2
  return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

# Tell whether a box covers an area given as a list
proc covers {box area} {
  lassign $area x1 y1 x2 y2
  return [expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}]
}

# Check that no cell lies in the keep-out
check "no cell in the keep-out" {
  set inside {}
  foreach inst [$block getInsts] {
    if {[in_keepout [$inst getBBox]]} {
      lappend inside [$inst getName]
    }
  }
  if {[llength $inside] > 0} {
    error "[llength $inside] cells, such as [lindex $inside 0]"
  }
}

# Check that blockages cover the keep-out
check "placement blockage over the keep-out" {
  set core [$block getCoreArea]
  lassign $keepout x1 y1 x2 y2
  set needed [list [expr {max($x1, [$core xMin])}] [expr {max($y1, [$core yMin])}] $x2 $y2]
  set covered 0
  foreach blockage [$block getBlockages] {
    if {[covers [$blockage getBBox] $needed]} {
      set covered 1
    }
  }
  if {!$covered} {
    error "no placement blockage covers the keep-out"
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  check "$layer blockage over the keep-out" {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [covers $box $keepout]} {
        set covered 1
      }
    }
    if {!$covered} {
      error "no routing blockage on $layer covers the keep-out"
    }
  }
}

# Check that no row reaches the keep-out
# Rails run along the rows and stand half their width past a row's edge, so
# a row that only touches the keep-out puts its rail inside.
check "rows clear of the keep-out" {
  lassign $keepout x1 y1 x2 y2
  set touching {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] <= $y2} {
      lappend touching [$row getName]
    }
  }
  if {[llength $touching] > 0} {
    error "[llength $touching] rows, such as [lindex $touching 0]"
  }
}

# Check that no supply wire below TopMetal1 enters the keep-out
check "grid clear of the keep-out below TopMetal1" {
  set inside 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {$layer in {Metal1 Metal2 Metal3 Metal4 Metal5} && [in_keepout $wire]} {
          incr inside
        }
      }
    }
  }
  if {$inside > 0} {
    error "$inside supply shapes on Metal1 to Metal5"
  }
}

# Check utilization as the floorplan defines it
# Cells at placement, the spares included, over the core less macros and the
# keep-out, in a band of 1.5 points around 52%.
check "utilization 52%" {
  set cell_area 0.0
  set spare_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match sg13g2_decap* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      if {[is_spare $inst]} {
        set spare_area [expr {$spare_area + $area}]
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  lassign $keepout x1 y1 x2 y2
  set overlap_x [expr {max(0, min($x2, [$core xMax]) - max($x1, [$core xMin]))}]
  set overlap_y [expr {max(0, min($y2, [$core yMax]) - max($y1, [$core yMin]))}]
  set free_area [expr {$core_area - $macro_area - double($overlap_x) * $overlap_y / $dbu / $dbu}]
  set utilization [expr {100.0 * $cell_area / $free_area}]
  puts [format "check_floorplan: utilization %.2f%% with the spares, %.2f%% without (cells %.0f um2, spares %.0f um2, free core %.0f um2)" \
    $utilization [expr {100.0 * ($cell_area - $spare_area) / $free_area}] $cell_area $spare_area $free_area]
  if {abs($utilization - 52.0) > 1.5} {
    error [format "%.2f%%" $utilization]
  }
  if {$spare_area > 0.01 * $free_area} {
    error [format "spares take %.0f um2, over one point (%.0f um2)" $spare_area [expr {0.01 * $free_area}]]
  }
}

# Check the macros
check "macro orientations R0 or MX, on the grid, in the core" {
  set wrong {}
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
      lappend wrong "[$inst getName] is [$inst getOrient]"
    }
    if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
      lappend wrong "[$inst getName] is off the 5 nm grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend wrong "[$inst getName] leaves the core"
    }
  }
  if {[llength $wrong] > 0} {
    error [join $wrong "; "]
  }
}

# Check that each port lies on its edge
# West pins lie above the keep-out, DAC pins on the lower half of the east
# edge, register port pins west of the banks and test pins east of the delay
# memory. Without a delay memory every test pin fails.
set bank_left [$die xMax]
set delay_memory_right [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    set bank_left [expr {min($bank_left, [[$inst getBBox] xMin])}]
  }
  if {[[$inst getMaster] isBlock] && [string match *u_delay_mem.u_macro [$inst getName]]} {
    set delay_memory_right [[$inst getBBox] xMax]
  }
}
set pin_rules {
  {adc_* west} {clk_smp west} {rst_smp_n west}
  {dac_data* east}
  {cfg_* north} {clk_cfg north} {rst_cfg_n north}
  {test_mode south} {scan_* south}
}
check "pin sides" {
  set wrong {}
  foreach rule $pin_rules {
    lassign $rule pattern side
    set found 0
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      incr found
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      switch $side {
        west {set ok [expr {$x <= [$die xMin] + 1000 && $y > [lindex $keepout 3]}]}
        east {set ok [expr {$x >= [$die xMax] - 1000 && $y < [$die yMin] + [$die dy] / 2}]}
        north {set ok [expr {$y >= [$die yMax] - 1000 && $x < $bank_left}]}
        south {set ok [expr {$y <= [$die yMin] + 1000 && $x > $delay_memory_right}]}
      }
      if {!$ok} {
        lappend wrong "[$bterm getName] is off its part of the $side edge"
      }
    }
    if {$found == 0} {
      lappend wrong "no port matches $pattern"
    }
  }
  if {[llength $wrong] > 0} {
    error "[llength $wrong] pins, such as [lindex $wrong 0]"
  }
}

# Follow a scan path from a net to the next scan flop, latch or scan output
# Buffers and delay cells are passed through; the result is the pin reached,
# or the name of a scan output.
proc next_on_chain {net} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* [[[$iterm getInst] getMaster] getName]])} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
      set next [next_on_chain [[[$iterm getInst] findITerm X] getNet]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}

# Check the eight scan chains
check "eight scan chains" {
  set chained [dict create]
  set problems {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend problems "scan_in\[$chain\] is missing or open"
      continue
    }
    set next [next_on_chain [$bterm getNet]]
    set length 0
    while {$next ne "" && [string match _*_p_odb__dbITerm $next]} {
      set inst [$next getInst]
      if {[dict exists $chained $inst]} {
        lappend problems "[$inst getName] is on two chains"
        break
      }
      dict set chained $inst $chain
      if {[$next getMTerm] ne "NULL" && [[$next getMTerm] getName] eq "SCD"} {
        incr length
      }
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        lappend problems "[$inst getName] has an open Q"
        break
      }
      set next [next_on_chain [$output getNet]]
    }
    if {$next ne "scan_out\[$chain\]"} {
      lappend problems "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\]"
    } elseif {$length == 0} {
      lappend problems "chain $chain is empty"
    } else {
      puts "check_floorplan: chain $chain has $length flops"
      set last_flop($chain) $inst
    }
  }
  foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
      if {[dict exists $chained $inst]} {
        lappend problems "spare [$inst getName] is on chain [dict get $chained $inst]"
      }
    } elseif {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && ![dict exists $chained $inst]} {
      lappend problems "[$inst getName] is on no chain"
    }
  }
  if {[llength $problems] > 0} {
    error "[llength $problems] problems, such as [lindex $problems 0]"
  }
}

# Check that each chain ends on a flop with a reset
# In functional mode scan_out shows the last flop, which must be known after
# reset. A flop without one has its reset pin tied high.
check "chains end on flops with a reset" {
  set wrong {}
  for {set chain 0} {$chain < 8} {incr chain} {
    if {![info exists last_flop($chain)]} {
      lappend wrong "chain $chain has no last flop"
      continue
    }
    set reset_net [[$last_flop($chain) findITerm RESET_B] getNet]
    set driver_master ""
    if {$reset_net ne "NULL"} {
      foreach iterm [$reset_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver_master [[[$iterm getInst] getMaster] getName]
        }
      }
    }
    if {$driver_master eq "" || [string match sg13g2_tie* $driver_master]} {
      lappend wrong "chain $chain ends on [$last_flop($chain) getName]"
    }
  }
  if {[llength $wrong] > 0} {
    error [join $wrong "; "]
  }
}

# Check that every clock gate's test enable comes from scan_en
# A gate whose test enable is tied would stay shut while the chains shift.
check "clock gates held open by scan_en" {
  set wrong {}
  foreach gate [clock_gates] {
    set net [[$gate findITerm SCE] getNet]
    set reached 0
    while {$net ne "NULL" && !$reached} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_en"} {
          set reached 1
        }
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {!$reached} {
      lappend wrong [$gate getName]
    }
  }
  if {[llength $wrong] > 0} {
    error "[llength $wrong] gates, such as [lindex $wrong 0], take their test enable elsewhere"
  }
  puts "check_floorplan: [llength [clock_gates]] clock gates on scan_en"
}

# Find the distance in microns from a point to the nearest row
proc row_distance {x y} {
  global block dbu
  set nearest ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    set distance [expr {double($dx + $dy) / $dbu}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Check that each coarse gate lies at the centroid of its registers
# The gate is the root of its own subtree, placed there by query. Where the
# centroid falls on a macro, legalization takes the gate to the nearest row,
# and beyond that the check allows 20 um.
check "coarse gates at their registers' centroid" {
  set wrong {}
  foreach gate [clock_gates coarse] {
    set sinks [sinks_behind [[$gate findITerm GCLK] getNet]]
    if {[llength $sinks] == 0} {
      lappend wrong "[$gate getName] drives no register"
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set centroid_x [expr {$sum_x / [llength $sinks]}]
    set centroid_y [expr {$sum_y / [llength $sinks]}]
    set box [$gate getBBox]
    set distance [expr {(abs($centroid_x - ([$box xMin] + [$box xMax]) / 2.0) \
      + abs($centroid_y - ([$box yMin] + [$box yMax]) / 2.0)) / $dbu}]
    set allowed [expr {[row_distance $centroid_x $centroid_y] + 20.0}]
    puts [format "check_floorplan: %s lies %.0f um from its registers' centroid, %.0f um allowed" \
      [$gate getName] $distance $allowed]
    if {$distance > $allowed} {
      lappend wrong [format "%s lies %.0f um from its registers' centroid, over %.0f um" [$gate getName] \
        $distance $allowed]
    }
  }
  if {[llength $wrong] > 0} {
    error [join $wrong "; "]
  }
}

# Find the cell that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Check that every listed spare is in place and unused
# A spare gate or flop has every input, the flop's clock included, on a tie
# cell of the list, and every output open. A tie drives listed spares alone,
# eight at most.
check "spare cells tied and open" {
  set wrong {}
  dict for {name role} $spare_role {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend wrong "$name is missing"
      continue
    }
    if {[[$inst getMaster] getName] ne [dict get $spare_master $name]} {
      lappend wrong "$name is [[$inst getMaster] getName], listed as [dict get $spare_master $name]"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && $role ne "tie"} {
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
        set pin [[$iterm getMTerm] getName]
        if {$driver eq "NULL" || ![is_spare $driver] || [dict get $spare_role [$driver getName]] ne "tie"
            || [llength [$net getBTerms]] > 0} {
          lappend wrong [expr {$pin eq "CLK" ? "$name has a clock" : "$name has its $pin driven"}]
        }
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set loads {}
        foreach load [$net getITerms] {
          if {$load ne $iterm && [$load isInputSignal]} {
            lappend loads [$load getInst]
          }
        }
        if {$role ne "tie" && ([llength $loads] > 0 || [llength [$net getBTerms]] > 0)} {
          lappend wrong "$name has a loaded output"
        } elseif {$role eq "tie" && ([llength $loads] > 8 || [llength [lmap load $loads {expr {[is_spare $load] ? [continue] : $load}}]] > 0)} {
          lappend wrong "tie $name drives [llength $loads] loads or one off the list"
        }
      }
    }
  }
  if {[llength $wrong] > 0} {
    error "[llength $wrong] problems, such as [join [lrange $wrong 0 2] {; }]"
  }
}

# Check the clusters' mix, count and distance
# Every cluster holds the same gates and one flop, so the distance to the
# nearest cluster's centre, the mean of its cells' centres, holds for each
# spare type. Functional cells are the standard cells other than spares,
# ties, fill, decap and antenna cells.
check "spare clusters within 150 um of every functional cell" {
  set members [dict create]
  dict for {name cluster} $spare_cluster {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "listed spare $name is missing"
    }
    dict lappend members $cluster $inst
  }
  set mix {}
  set centres {}
  dict for {cluster insts} $members {
    set kinds [lsort [lmap inst $insts {
      expr {[dict get $spare_role [$inst getName]] eq "tie" ? [continue] : [[$inst getMaster] getName]}
    }]]
    if {$mix eq ""} {
      set mix $kinds
    } elseif {$kinds ne $mix} {
      error "cluster $cluster holds [join $kinds {, }], another [join $mix {, }]"
    }
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend centres [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
  }
  set flops [llength [lsearch -all -glob $mix sg13g2_sdfrbpq_*]]
  if {[dict size $members] == 0 || $flops != 1 || [llength $mix] < 9} {
    error "clusters hold [llength $mix] gates and flops, $flops of them flops"
  }
  set worst 0
  set worst_name ""
  set counted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [is_spare $inst] || [regexp {^sg13g2_(tie|fill|decap|antenna)} [$master getName]]} {
      continue
    }
    incr counted
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest inf
    foreach centre $centres {
      set nearest [expr {min($nearest, abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  puts [format "check_floorplan: %d clusters of %d cells and %d ties, %d functional cells, farthest %.1f um (%s)" \
    [dict size $members] [llength $mix] [expr {[dict size $spare_role] - [dict size $members] * [llength $mix]}] \
    $counted [expr {$worst / double($dbu)}] $worst_name]
  if {$worst > 150 * $dbu} {
    error [format "%s is %.1f um from the nearest cluster" $worst_name [expr {$worst / double($dbu)}]]
  }
}

# Check that synchronizers and dividers stay out of the chains
check "no chain through a synchronizer or divider" {
  read_timing_views slow
  read_sdc $func_sdc
  set scanned {}
  foreach inst [unscanned_registers [register_clocks]] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      lappend scanned [$inst getName]
    }
  }
  if {[llength $scanned] > 0} {
    error "[llength $scanned] scan flops, such as [lindex $scanned 0]"
  }
}

# Check the routing layers that the flow sets
# Signals stay on Metal2 to Metal5, and the grid draws nothing on TopMetal2.
check "routing layers Metal1 to Metal5" {
  set wrong {}
  foreach script [glob $flow_dir/*.tcl] {
    if {[file tail $script] eq $check_script} {
      continue
    }
    set text [read [set file [open $script]]]
    close $file
    foreach {match low high} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)-(\S+)} $text] {
      if {$low ni {Metal1 Metal2 Metal3 Metal4 Metal5} || $high ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        lappend wrong "[file tail $script] routes signals on $low to $high"
      }
    }
    foreach {match layer} [regexp -all -inline {top_routing_layer\s+(\S+)} $text] {
      if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        lappend wrong "[file tail $script] routes up to $layer"
      }
    }
    if {[regexp {add_pdn_stripe[^\n]*TopMetal2} $text]} {
      lappend wrong "[file tail $script] draws grid straps on TopMetal2"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
          lappend wrong "[$net getName] has a wire on TopMetal2"
        }
      }
    }
  }
  if {[llength $wrong] > 0} {
    error [join [lsort -unique $wrong] "; "]
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
