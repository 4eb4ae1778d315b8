# Step limit ECO on the release 1.1 layout

set ::clock_tree_built 1
source [file dirname [info script]]/design.tcl
set helper [file normalize [file join [file dirname [info script]] .. scripts eco_splice.py]]
set lef_tool [file normalize [file join [file dirname [info script]] .. scripts lef_gaps.py]]
set stage_start [clock seconds]

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Name the files of the stage
# The base is the final database of release 1.1 in BASE_DIR, with the
# parasitics and the DEF of its finishing step. The stage writes into
# BUILD_DIR, and without BASE_DIR reads the base from BUILD_DIR and writes
# into its eco folder.
set python [setting PYTHON_EXE python3]
set base_dir [setting BASE_DIR $build_dir]
if {![info exists ::env(BASE_DIR)]} {
  set build_dir $build_dir/eco
}
set base [setting ECO_BASE $base_dir/8_finish]
set base_def [setting ECO_BASE_DEF $base_dir/final.def]
set edits [setting ECO_EDITS $build_dir/edits.tcl]
set edit_report [setting ECO_EDIT_REPORT $build_dir/edits.json]
set final [setting ECO_NAME 8_finish]
set gap_file [setting ECO_ABSTRACT_GAPS $build_dir/abstract_gaps.tcl]
set base_abstract [setting ECO_BASE_ABSTRACT $base_dir/views/$::env(TOP).lef]
file mkdir $build_dir
set eco_dir $build_dir
set failures {}

# Read the gaps in the base abstract's obstructions
# The abstract of release 1.1 must stay as it is, so no new shape may lie
# outside its obstructions. New cells keep their pins 0.5 um off the Metal2
# gaps, to leave the router a way in, and the router keeps off the gaps of
# every routing layer.
if {![file exists $gap_file]} {
  error "eco_step_limit: no abstract gaps in $gap_file"
}
source $gap_file
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  if {![info exists lef_gaps($layer)]} {
    error "eco_step_limit: $gap_file gives no gaps on $layer"
  }
}
set gap_tiles [dict create]
foreach box $lef_gaps(Metal2) {
  lassign $box x0 y0 x1 y1
  for {set tx [expr {$x0 / 20000}]} {$tx <= $x1 / 20000} {incr tx} {
    for {set ty [expr {$y0 / 20000}]} {$ty <= $y1 / 20000} {incr ty} {
      dict lappend gap_tiles $tx,$ty $box
    }
  }
}

# Tell whether a box touches a Metal2 gap
proc in_gap {x0 y0 x1 y1} {
  global gap_tiles
  for {set tx [expr {$x0 / 20000}]} {$tx <= $x1 / 20000} {incr tx} {
    for {set ty [expr {$y0 / 20000}]} {$ty <= $y1 / 20000} {incr ty} {
      if {![dict exists $gap_tiles $tx,$ty]} {
        continue
      }
      foreach box [dict get $gap_tiles $tx,$ty] {
        lassign $box gx0 gy0 gx1 gy1
        if {$gx0 < $x1 && $x0 < $gx1 && $gy0 < $y1 && $y0 < $gy1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Set the margins in ns, as in the base's repair step
set setup_margin [setting ECO_SETUP_MARGIN 0.0]
set hold_margin [setting ECO_HOLD_MARGIN 0.02]
set scenes {func_slow func_fast shift_slow shift_fast}

# Count the checks of a scene that fail
proc count_failing {scene kind} {
  with_output_to_variable report {report_check_types -scenes $scene -violators $kind}
  return [regexp -all {\(VIOLATED\)} $report]
}

# Note the figures of every scene and list what misses
proc time_scenes {label} {
  global scenes setup_margin hold_margin figures
  set misses {}
  foreach scene $scenes {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    set electrical 0
    foreach kind {-max_slew -max_capacitance -max_fanout} {
      incr electrical [count_failing $scene $kind]
    }
    dict set figures $label $scene [list $setup [total_negative_slack -max -scene $scene] \
      $hold [total_negative_slack -min -scene $scene] $electrical]
    if {$setup < $setup_margin} {
      lappend misses [list $scene max]
    }
    if {$hold < $hold_margin} {
      lappend misses [list $scene min]
    }
    if {$electrical > 0} {
      lappend misses [list $scene electrical]
    }
  }
  return $misses
}

# Time both modes on the parasitics of each corner
# Every scene exists before any constraints are read, and reads its corner's
# parasitics first. Where each mode defined its scenes and read its
# constraints in turn, the divided clocks took the slow corner's latency at
# the fast corner too (clk_half came 0.38 ns early), unlike a session with
# one corner, as sign-off times. A DEF read afterwards replaces the netlist,
# so the constraints are read anew each time.
proc time_layout {label parasitics} {
  global func_sdc shift_sdc
  foreach scene [get_scenes] {
    set name [get_name $scene]
    read_spef -corner $name ${parasitics}_[scene_corner $name {slow fast}].spef
  }
  foreach mode {func shift} sdc [list $func_sdc $shift_sdc] {
    set_mode $mode
    read_sdc $sdc
  }
  set_mode func
  set_wire_values {slow fast}
  set misses [time_scenes $label]
  foreach miss $misses {
    lassign $miss scene kind
    if {$kind eq "electrical"} {
      with_output_to_variable report {report_check_types -scenes $scene -violators -max_slew -max_capacitance -max_fanout}
      foreach line [split $report "\n"] {
        if {[string trim $line] ne ""} {
          puts "eco_step_limit: $label $scene $line"
        }
      }
    }
  }
  return $misses
}

# Read the base and time it on its own parasitics
read_db $base.odb
read_timing_views {slow fast}
foreach mode {func shift} {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
  }
}
set misses [time_layout before $base]
puts "eco_step_limit: base timed, [llength $misses] scenes and kinds miss"

# Note the order of the ports
# A design read from DEF takes its ports in the file's order, and the
# abstract and the netlist list them in that order, so the DEF that becomes
# the design keeps the base's.
set list [open $eco_dir/port_order.txt w]
puts $list [join [lmap port [[ord::get_db_block] getBTerms] {$port getName}] "\n"]
close $list

# Note the clock arrival at every register and gate clock pin
# The late arrival is that of the slow corner and the early one that of the
# fast corner, since the functional mode has a scene for each.
proc clock_arrivals {} {
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    dict set arrivals [$inst getName] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $arrivals
}
set base_arrivals [clock_arrivals]

# Define the edit commands
# Names are those of the database. Every net that an edit touches is one of
# the ECO's nets, and a net that loses a pin is routed anew, since its old
# wire still reaches that pin.
set new_cells {}
set removed_cells {}
set eco_nets [dict create]
set new_nets [dict create]
set opened_nets [dict create]

proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "eco_step_limit: no [string tolower $kind] $name"
}

proc find_iterm {inst pin} {
  set iterm [[find_object Inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_step_limit: $inst has no pin $pin"
  }
  return $iterm
}

proc open_net {net} {
  global eco_nets opened_nets
  dict set eco_nets [$net getName] 1
  dict set opened_nets [$net getName] 1
}

# Take a pin off its net
# The net is routed anew where its wire reaches the pin, that is where the
# pin belongs to an existing cell.
proc release_pin {iterm} {
  global eco_nets new_cells
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  if {[[$iterm getInst] getName] in $new_cells} {
    dict set eco_nets [$net getName] 1
  } else {
    open_net $net
  }
  $iterm disconnect
}

proc eco_add_net {name} {
  global eco_nets new_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco_step_limit: net $name exists already"
  }
  dict set eco_nets [$net getName] 1
  dict set new_nets [$net getName] 1
}

proc eco_add_cell {name master} {
  global new_cells
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco_step_limit: no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$inst eq "NULL"} {
    error "eco_step_limit: instance $name exists already"
  }
  lappend new_cells [$inst getName]
}

proc eco_connect {inst pin net} {
  global eco_nets
  set iterm [find_iterm $inst $pin]
  set target [find_object Net $net]
  release_pin $iterm
  $iterm connect $target
  dict set eco_nets [$target getName] 1
}

proc eco_disconnect {inst pin} {
  release_pin [find_iterm $inst $pin]
}

proc eco_remove_cell {name} {
  global removed_cells
  set inst [find_object Inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      open_net $net
    }
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
}

# Apply the edits
source $edits
puts "eco_step_limit: edits add [llength $new_cells] cells and remove [llength $removed_cells],\
  touching [dict size $eco_nets] nets"

# Name the head cell of each clock's trees, as the trim step does
set block [ord::get_db_block]
set head_of(clk_smp) [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clk_smp_trunk*] 0]
set head_of(clk_half) u_clocks.u_half_mux.u_cell
set head_of(clk_q) u_clocks.u_q_mux.u_cell
set head_of(clk_cfg) u_clocks.u_cfg_mux.u_cell

# Find the net at the root of a clock source's tree
# A source is a cell's pin, a clock gate (the gate's cell or its wrapper),
# whose gated clock is the root, or a clock's name, whose head cell drives
# the root.
proc tree_root {source} {
  global head_of
  set block [ord::get_db_block]
  if {[regexp {^(.*)/([^/]+)$} $source -> name pin]} {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
      return [[$inst findITerm $pin] getNet]
    }
  }
  foreach name [list $source $source.u_cell] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [is_clock_gate $inst]} {
      return [[$inst findITerm GCLK] getNet]
    }
  }
  if {[info exists head_of($source)] && [$block findInst $head_of($source)] ne "NULL"} {
    return [output_net_of [$block findInst $head_of($source)]]
  }
  error "eco_step_limit: no clock source $source in the layout"
}

# List the leaf nets of a tree
# The walk passes buffers and delay cells, never a clock gate, so a clock's
# own tree leaves out the gated trees that hang on it. A leaf is a net that
# reaches register clock pins.
proc tree_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend leaves {*}[tree_leaves [output_net_of $inst]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![is_clock_gate $inst]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
  return $leaves
}

# Read the slack of one limit check on a net at the slow corner
# A net without the check (a constant one, say) gets a slack of -1, so that
# it takes no new pin.
proc limit_slack {net kind} {
  with_output_to_variable report {report_check_types -scenes func_slow $kind -net [$net getName]}
  if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $report -> slack]} {
    return -1
  }
  return $slack
}

# Tell whether a net's driver has room for more pins
# The fanout and load slacks are read once for each net. Every pin that the
# stage moves on or off the net afterwards counts as one load of fanout and
# 0.02 pF, which leaves room for the pin and its wire.
set spare_slacks [dict create]
set moved_pins [dict create]
proc room_for {net count} {
  global spare_slacks moved_pins
  set name [$net getName]
  if {![dict exists $spare_slacks $name]} {
    dict set spare_slacks $name [list [limit_slack $net -max_fanout] [limit_slack $net -max_capacitance]]
  }
  lassign [dict get $spare_slacks $name] fanout load
  set moved [expr {[dict exists $moved_pins $name] ? [dict get $moved_pins $name] : 0}]
  return [expr {$fanout - $moved >= $count && $load - 0.02 * $moved >= 0.02 * $count}]
}

# Move a pin onto a net, counting it against the nets' room
proc move_pin {iterm net} {
  global moved_pins eco_nets
  if {[$iterm getNet] ne "NULL"} {
    dict incr moved_pins [[$iterm getNet] getName] -1
  }
  release_pin $iterm
  $iterm connect $net
  dict incr moved_pins [$net getName]
  dict set eco_nets [$net getName] 1
}

# Find the box of a leaf's register clock pins
proc sink_box {net} {
  set box {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set bounds [[$iterm getInst] getBBox]
      set corners [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
      if {$box eq ""} {
        set box $corners
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$bounds xMin])}] [expr {min($y0, [$bounds yMin])}] \
          [expr {max($x1, [$bounds xMax])}] [expr {max($y1, [$bounds yMax])}]]
      }
    }
  }
  return $box
}

# Find the places of the cells on a new cell's nets
# Clock nets and nets of more than 16 pins (resets, scan enables) are left
# out, since they say little about where a cell belongs.
proc neighbour_points {inst positions} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      set name [$neighbour getName]
      if {$name eq [$inst getName]} {
        continue
      }
      if {[dict exists $positions $name]} {
        lappend points [dict get $positions $name]
      } elseif {[$neighbour isPlaced]} {
        set bounds [$neighbour getBBox]
        lappend points [list [expr {([$bounds xMin] + [$bounds xMax]) / 2}] [expr {([$bounds yMin] + [$bounds yMax]) / 2}]]
      }
    }
  }
  return $points
}

# Move each unanchored new cell to the mean place of its neighbours
proc spread_new_cells {cells positions anchored passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach name $cells {
      if {[dict exists $anchored $name]} {
        continue
      }
      set points [neighbour_points [find_object Inst $name] $positions]
      if {[llength $points] == 0} {
        continue
      }
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set positions $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
  return $positions
}

# Note what already lies in each row
# Each row keeps the spans of its placed cells, fill aside, and the Metal1
# and Metal2 shapes of routed nets within the zones where new cells may go.
# A new cell never lies on such a Metal1 shape, and its pins should lie under
# no Metal2 wire, since the wires stay where they are and would shut the
# pins in.
proc map_rows {zones {moving {}}} {
  global row_segments row_cells row_metal1 row_metal2
  set block [ord::get_db_block]
  set skipped [dict create]
  foreach name $moving {
    dict set skipped $name 1
  }
  array unset row_segments
  array unset row_cells
  array unset row_metal1
  array unset row_metal2
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend row_segments($y) [list $x [[$row getSite] getWidth] [$row getSiteCount] [$row getOrient]]
    set row_cells($y) {}
    set row_metal1($y) {}
    set row_metal2($y) {}
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_ys [lsort -integer [array names row_segments]]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isFiller] || [dict exists $skipped [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    note_span row_cells $row_ys $height [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    note_span row_cells $row_ys $height [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set tiles [dict create]
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    for {set ix [expr {$x0 / 20000}]} {$ix <= $x1 / 20000} {incr ix} {
      for {set iy [expr {$y0 / 20000}]} {$iy <= $y1 / 20000} {incr iy} {
        dict set tiles $ix,$iy 1
      }
    }
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set owner [list [$net getName] [expr {[$net getSigType] eq "CLOCK"}]]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via eq "NULL" ? "" : [[$via getBottomLayer] getName]}]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {Metal1 Metal2}} {
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[in_zones $tiles $box]} {
        note_span row_metal2 $row_ys $height [concat $box $owner]
        if {$layer eq "Metal1"} {
          note_span row_metal1 $row_ys $height $box
        }
      }
    }
  }
}

# Tell whether a box touches a tile of the zones
# The zones are noted as tiles of 20 um.
proc in_zones {tiles box} {
  lassign $box x0 y0 x1 y1
  for {set ix [expr {$x0 / 20000}]} {$ix <= $x1 / 20000} {incr ix} {
    for {set iy [expr {$y0 / 20000}]} {$iy <= $y1 / 20000} {incr iy} {
      if {[dict exists $tiles $ix,$iy]} {
        return 1
      }
    }
  }
  return 0
}

# Note a box in every row that it crosses
proc note_span {table row_ys height box} {
  upvar #0 $table rows
  lassign $box x0 y0 x1 y1
  foreach y $row_ys {
    if {$y >= $y1} {
      break
    }
    if {$y + $height > $y0} {
      lappend rows($y) $box
    }
  }
}

# List a cell's signal pin shapes in a row of an orientation
proc pin_boxes {master orient} {
  global pin_cache
  set key "[$master getName] $orient"
  if {[info exists pin_cache($key)]} {
    return $pin_cache($key)
  }
  set boxes {}
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {$orient eq "MX"} {
          lappend boxes [list [$shape xMin] [expr {$height - [$shape yMax]}] [$shape xMax] [expr {$height - [$shape yMin]}]]
        } else {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  set pin_cache($key) $boxes
  return $boxes
}

# Find the free site nearest a target within a box
# The cell's centre must lie in the box. A Metal2 wire over a pin, or
# within 0.3 um of it, leaves the router no way in, so each such wire costs
# as much as 1 mm of distance: a site of that kind is taken only where the
# box has no other, and the nets of those wires are then routed with the
# ECO's, so that the router can move them aside. A clock wire within 0.6 um
# of a pin, which also keeps the spacing of its rule, rules the site out.
# The result is the cost, the place, the row's orientation and the nets in
# the way, or nothing where no site is free.
proc free_site {master box target} {
  global row_segments row_cells row_metal1 row_metal2
  lassign $box bx0 by0 bx1 by1
  lassign $target tx ty
  set width [$master getWidth]
  set height [$master getHeight]
  set best {}
  foreach y [array names row_segments] {
    if {$y + $height / 2 < $by0 || $y + $height / 2 > $by1} {
      continue
    }
    set blocked {}
    foreach taken [concat $row_cells($y) $row_metal1($y)] {
      lassign $taken x0 y0 x1 y1
      if {$x1 > $bx0 - $width && $x0 < $bx1 + $width && $y1 > $y && $y0 < $y + $height} {
        lappend blocked [list $x0 $x1]
      }
    }
    set wires {}
    foreach wire $row_metal2($y) {
      lassign $wire x0 y0 x1 y1
      if {$x1 > $bx0 - $width - 1000 && $x0 < $bx1 + $width + 1000} {
        lappend wires $wire
      }
    }
    foreach segment $row_segments($y) {
      lassign $segment x0 site count orient
      set pins [pin_boxes $master $orient]
      set first [expr {max(0, int(ceil(double($bx0 - $width / 2 - $x0) / $site)))}]
      set last [expr {min($count - $width / $site, int(floor(double($bx1 - $width / 2 - $x0) / $site)))}]
      for {set index $first} {$index <= $last} {incr index} {
        set x [expr {$x0 + $index * $site}]
        set cost [expr {abs($x + $width / 2 - $tx) + abs($y + $height / 2 - $ty)}]
        if {$best ne "" && $cost >= [lindex $best 0]} {
          continue
        }
        set free 1
        foreach span $blocked {
          if {[lindex $span 1] > $x && [lindex $span 0] < $x + $width} {
            set free 0
            break
          }
        }
        foreach pin $pins {
          lassign $pin px0 py0 px1 py1
          if {[in_gap [expr {$x + $px0 - 500}] [expr {$y + $py0 - 500}] [expr {$x + $px1 + 500}] [expr {$y + $py1 + 500}]]} {
            set free 0
            break
          }
        }
        if {!$free} {
          continue
        }
        set blockers {}
        foreach pin $pins {
          lassign $pin px0 py0 px1 py1
          foreach wire $wires {
            lassign $wire wx0 wy0 wx1 wy1 net clock
            set margin [expr {$clock ? 600 : 300}]
            if {$wx0 < $x + $px1 + $margin && $x + $px0 - $margin < $wx1 && $wy0 < $y + $py1 && $y + $py0 < $wy1} {
              if {$clock} {
                set free 0
              }
              set cost [expr {$cost + 1000000}]
              lappend blockers $net
            }
          }
        }
        if {$free && ($best eq "" || $cost < [lindex $best 0])} {
          set best [list $cost $x $y $orient [lsort -unique $blockers]]
        }
      }
    }
  }
  return $best
}

# Put a new cell on a site and take the site
proc take_site {name site} {
  global row_cells eco_nets displaced
  lassign $site cost x y orient blockers
  foreach net $blockers {
    dict set eco_nets $net 1
    dict lappend displaced $net $name
  }
  set inst [find_object Inst $name]
  set master [$inst getMaster]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend row_cells($y) [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
}

# Find the targets of the new cells near their fan-in and fan-out
set displaced [dict create]
set positions [spread_new_cells $new_cells [dict create] [dict create] 6]

# Find the candidate leaves of each new register
# They are the leaves that the edit report gives for the register's clock,
# or else the leaves of its clock source's tree. A leaf takes a new sink only
# while its driver has a load of fanout and 0.02 pF to spare for each new pin
# at the slow corner.
set registers [exec $python $helper registers $edit_report]
set candidates [dict create]
set zones {}
foreach {name source leaf_names suggested} $registers {
  set inst [find_object Inst $name]
  set name [$inst getName]
  if {[$inst findITerm CLK] eq "NULL"} {
    error "eco_step_limit: register $name has no CLK pin"
  }
  if {[llength $leaf_names] > 0} {
    set tree [lmap leaf $leaf_names {find_object Net $leaf}]
  } else {
    set tree [tree_leaves [tree_root $source]]
  }
  if {![dict exists $positions $name]} {
    set box [[lindex $tree 0] getTermBBox]
    dict set positions $name [list [$box xCenter] [$box yCenter]]
  }
  lassign [dict get $positions $name] x y
  set leaves {}
  foreach leaf $tree {
    if {[$leaf getSigType] ne "CLOCK"} {
      error "eco_step_limit: leaf [$leaf getName] of $name is no clock net"
    }
    if {![room_for $leaf 1]} {
      continue
    }
    set box [sink_box $leaf]
    lassign $box x0 y0 x1 y1
    lappend leaves [list [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}] [$leaf getName] $box]
  }
  set leaves [lsort -real -index 0 $leaves]
  if {[llength $leaves] == 0} {
    error "eco_step_limit: no leaf of the $source tree has room for $name"
  }
  dict set candidates $name [list $source $leaves $suggested]
  foreach leaf $leaves {
    lappend zones [lindex $leaf 2]
  }
}

# Note the rows near every target
foreach name $new_cells {
  if {[dict exists $positions $name]} {
    lassign [dict get $positions $name] x y
    lappend zones [list [expr {$x - 80000}] [expr {$y - 80000}] [expr {$x + 80000}] [expr {$y + 80000}]]
  }
}
map_rows $zones

# Hang each new register on a leaf of its own tree
# The register takes the free site within the spread of a leaf's sinks that
# lies nearest its data neighbours. The leaves are tried from the nearest
# on, until the next one lies farther than the best site found.
set leaf_of [dict create]
dict for {name candidate} $candidates {
  lassign $candidate source leaves suggested
  set inst [find_object Inst $name]
  set best {}
  foreach leaf $leaves {
    lassign $leaf distance leaf_name box
    if {$best ne "" && $distance >= [lindex $best 0 0]} {
      break
    }
    if {![room_for [find_object Net $leaf_name] 1]} {
      continue
    }
    set site [free_site [$inst getMaster] $box [dict get $positions $name]]
    if {$site ne "" && ($best eq "" || [lindex $site 0] < [lindex $best 0 0])} {
      set best [list $site $leaf_name $box]
    }
  }
  if {$best eq ""} {
    error "eco_step_limit: no leaf of the $source tree has a free site for $name"
  }
  lassign $best site leaf_name box
  take_site $name $site
  set leaf_net [find_object Net $leaf_name]
  move_pin [$inst findITerm CLK] $leaf_net
  dict set leaf_of $name [list $leaf_name $box]
  dict set positions $name [list [expr {[lindex $site 1] + [[$inst getMaster] getWidth] / 2}] \
    [expr {[lindex $site 2] + [[$inst getMaster] getHeight] / 2}]]
  set note [expr {$suggested ne "" && $suggested ne $leaf_name ? ", the report suggested $suggested" : ""}]
  puts "eco_step_limit: register $name on $leaf_name of $source, [expr {[llength [$leaf_net getITerms]] - 1}] loads$note"
}

# Find the free site nearest a target
# The search widens from 10 um round the target to 80 um until it finds a
# site with no wire over its pins, and otherwise takes the best one seen.
proc nearest_site {inst target} {
  lassign $target x y
  set best {}
  for {set reach 10000} {$reach <= 80000} {set reach [expr {$reach * 2}]} {
    set site [free_site [$inst getMaster] [list [expr {$x - $reach}] [expr {$y - $reach}] \
      [expr {$x + $reach}] [expr {$y + $reach}]] $target]
    if {$site ne "" && ($best eq "" || [lindex $site 0] < [lindex $best 0])} {
      set best $site
    }
    if {$best ne "" && [lindex $best 0] < 1000000} {
      break
    }
  }
  if {$best eq ""} {
    error "eco_step_limit: no free site within 80 um of the target of [$inst getName]"
  }
  return $best
}

# Place the other new cells on the free sites nearest their targets
# Their targets follow the placed registers, so the rows are noted again
# round the new targets.
set anchored [dict map {name leaf} $leaf_of {list 1}]
set positions [spread_new_cells $new_cells $positions $anchored 6]
set zones {}
dict for {name position} $positions {
  lassign $position x y
  lappend zones [list [expr {$x - 80000}] [expr {$y - 80000}] [expr {$x + 80000}] [expr {$y + 80000}]]
}
map_rows $zones
foreach name $new_cells {
  if {[dict exists $anchored $name]} {
    continue
  }
  set inst [find_object Inst $name]
  if {[dict exists $positions $name]} {
    set target [dict get $positions $name]
  } else {
    puts "eco_step_limit: $name has no placed neighbour, so it goes near the core's centre"
    set core [[ord::get_db_block] getCoreArea]
    set target [list [$core xCenter] [$core yCenter]]
  }
  take_site $name [nearest_site $inst $target]
}

# Legalize with every existing cell locked
# The new cells are on legal sites already, so the legalizer only checks
# them. Fill is taken out and put back at the end, which the frozen
# placement allows. Every other placed cell is locked while the legalizer
# runs, and gets its own status back after it.
proc legalize {cells} {
  set block [ord::get_db_block]
  remove_fillers
  set locked {}
  set places [dict create]
  set new [dict create]
  foreach name $cells {
    dict set new $name 1
  }
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set moved {}
  foreach inst [$block getInsts] {
    if {[dict get $places [$inst getName]] ne [list [$inst getLocation] [$inst getOrient]]} {
      lappend moved [$inst getName]
    }
  }
  return $moved
}
set moved [legalize $new_cells]
set existing [lmap name $moved {expr {$name in $new_cells ? [continue] : $name}}]
puts "eco_step_limit: placed [llength $new_cells] new cells, the legalizer moved [expr {[llength $moved] - [llength $existing]}]\
  of them and [llength $existing] existing cells"
if {[llength $existing] > 0} {
  lappend failures "[llength $existing] existing cells moved in legalization"
}

# List the nets whose wires lie over new pins
dict for {net cells} $displaced {
  puts "eco_step_limit: net $net runs over a pin of [join $cells {, }] and is routed with the ECO's nets"
}

# Move new loads off the nets that they overfill
# A new pin on an existing net whose driver lacks fanout or load to spare
# moves to the nearest net of the same buffer tree that has both, so that no
# existing cell is resized or added. Only buffers are passed, so every net of
# such a tree carries the same signal. Clock nets were served above.
proc buffer_tree_nets {net} {
  set driver [$net getFirstDriverInst]
  while {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set driver [$net getFirstDriverInst]
  }
  set nets {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend queue [output_net_of $inst]
      }
    }
  }
  return $nets
}
set new_names [dict create]
foreach name $new_cells {
  dict set new_names $name 1
}
dict for {name unused} $eco_nets {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [$net getFirstDriverInst] eq "NULL"
      || [dict exists $new_names [[$net getFirstDriverInst] getName]]} {
    continue
  }
  if {[room_for $net 0]} {
    continue
  }
  set moving {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} {
      lappend moving $iterm
    }
  }
  foreach iterm $moving {
    if {[room_for $net 0]} {
      break
    }
    set box [[$iterm getInst] getBBox]
    set best {}
    foreach sibling [buffer_tree_nets $net] {
      if {$sibling eq $net || ![room_for $sibling 1]} {
        continue
      }
      set span [$sibling getTermBBox]
      set distance [expr {max([$span xMin] - [$box xCenter], 0, [$box xCenter] - [$span xMax])
        + max([$span yMin] - [$box yCenter], 0, [$box yCenter] - [$span yMax])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $sibling]
      }
    }
    if {$best eq ""} {
      puts "eco_step_limit: no net of the tree of $name has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      break
    }
    set sibling [lindex $best 1]
    move_pin $iterm $sibling
    puts "eco_step_limit: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from $name to [$sibling getName]"
  }
}

# Remove the nets that the edits left without pins
foreach name [dict keys $eco_nets] {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    puts "eco_step_limit: net $name has no pins left and is removed"
    odb::dbNet_destroy $net
    dict unset opened_nets $name
  }
}

# Buffer the new nets that break a limit
# The cones come from synthesis without the layout's repair buffers, so a
# new gate can drive more loads than the kit's fanout limit. The repair runs
# on placement estimates with every existing cell, the new registers, every
# clock net and every existing net kept but those over their fanout or load
# limit, so that it buffers and sizes the new logic alone. A net that it
# splits loses pins and is routed anew, and the new cells that it adds,
# resizes or moves go to free sites again. It moves kept cells too, so those
# go back to their own sites.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set kept {}
foreach inst [$block getInsts] {
  if {(![dict exists $new_names [$inst getName]] || [dict exists $leaf_of [$inst getName]]) && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  set open [expr {[dict exists $new_nets $name] || ([dict exists $eco_nets $name] && ![room_for $net 0])}]
  if {(!$open || [$net getSigType] eq "CLOCK") && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
estimate_parasitics -placement
repair_design
foreach object $kept {
  $object setDoNotTouch 0
  if {[$object getTypeName] eq "dbInst"} {
    lassign [dict get $masters [$object getName]] master location orient
    if {[list [$object getLocation] [$object getOrient]] ne [list $location $orient]} {
      $object setOrient $orient
      $object setLocation {*}$location
    }
  }
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend new_cells $name
    dict set new_names $name 1
    lappend changed $name
  } elseif {[dict get $masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed $name
  }
}
puts "eco_step_limit: the electrical repair added, resized or moved [llength $changed] cells"
if {[llength $changed] > 0} {
  set zones {}
  foreach name $changed {
    set inst [find_object Inst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        open_net $net
      }
    }
    set box [$inst getBBox]
    lappend zones [list [expr {[$box xMin] - 80000}] [expr {[$box yMin] - 80000}] \
      [expr {[$box xMax] + 80000}] [expr {[$box yMax] + 80000}]]
  }
  map_rows $zones $changed
  foreach name $changed {
    set box [[find_object Inst $name] getBBox]
    take_site $name [nearest_site [find_object Inst $name] [list [$box xCenter] [$box yCenter]]]
  }
  set moved [legalize $new_cells]
  set existing [lmap name $moved {expr {[dict exists $new_names $name] ? [continue] : $name}}]
  if {[llength $existing] > 0} {
    lappend failures "[llength $existing] existing cells moved in the electrical repair's legalization"
  }
}

# Check that each new register lies within its leaf's sinks
dict for {name leaf} $leaf_of {
  lassign $leaf leaf_name box
  lassign $box x0 y0 x1 y1
  set bounds [[find_object Inst $name] getBBox]
  set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
  set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
  set inside [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
  puts [format "eco_step_limit: register %s at (%.2f, %.2f) %s the sinks of %s (%.2f %.2f %.2f %.2f)" $name \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$inside ? "within" : "outside"}] $leaf_name \
    [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
  if {!$inside} {
    lappend failures "register $name outside the sinks of $leaf_name"
  }
}

# Route the ECO's nets with every other net held
# The router moves neighbouring wires, even fixed ones, so it runs on a copy
# of the design read from DEF in which every other net is special, its wires
# special wires that nothing moves. The routes of the ECO's nets and any
# diodes are then spliced into the patched DEF, which becomes the design.
proc route_eco {label} {
  global eco_dir eco_nets opened_nets helper python failures lef_gaps
  set block [ord::get_db_block]

  # Open the nets that lost a pin
  dict for {name unused} $opened_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set opened_nets [dict create]
  set patched $eco_dir/${label}_patched.def
  write_def $patched

  # Hold every other net as special wiring
  odb::dbChip_destroy [[ord::get_db] getChip]
  read_def $patched
  set block [ord::get_db_block]
  set held {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
  }

  # Keep the spacing of the clock nets' rule
  # Held as special wiring, the clock trunks lose their non-default rule, and
  # the router would pass beside them at the layer's own spacing, which adds
  # coupling to the frozen tree. Each of their wires is blocked out to the
  # rule's spacing instead.
  set blockages {}
  foreach net $held {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      continue
    }
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
          continue
        }
        set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
        if {$extra > 0} {
          lappend blockages [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $extra}] \
            [expr {[$box yMin] - $extra}] [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]]
        }
      }
    }
  }

  # Keep the router inside the base abstract's obstructions
  set tech [[ord::get_db] getTech]
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set tech_layer [$tech findLayer $layer]
    foreach box $lef_gaps($layer) {
      lassign $box x0 y0 x1 y1
      lappend blockages [odb::dbObstruction_create $block $tech_layer $x0 $y0 $x1 $y1]
    }
  }

  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "eco_step_limit: $label holds [llength $held] nets and routes [dict size $eco_nets]"

  # Route globally and in detail
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -critical_nets_percentage 0
  set drc_report $eco_dir/${label}_drc.rpt
  detailed_route -no_timing -output_drc $drc_report -bottom_routing_layer Metal2 -top_routing_layer Metal5

  # Repair antennas with diodes and route again
  set antennas [check_antennas]
  if {$antennas > 0} {
    puts "eco_step_limit: $label repairs $antennas antenna violations"
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -no_timing -output_drc $drc_report -bottom_routing_layer Metal2 -top_routing_layer Metal5
    set antennas [check_antennas]
  }
  if {$antennas > 0} {
    lappend failures "$antennas antenna violations on the ECO's nets after $label"
  }

  # Count the routing violations
  # The report also lists held wires that lie closer to a clock trunk than
  # its rule's spacing, as the base has them, against the blockages above.
  # Those are no fault of the ECO and do not count.
  set source [open $drc_report]
  set report [read $source]
  close $source
  set names [dict create]
  dict for {name unused} $eco_nets {
    dict set names [string map {\\ {}} $name] 1
  }
  set violations 0
  set against_blockages 0
  set others 0
  foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
    set ours 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      if {[dict exists $names [string map {\\ {}} $name]]} {
        set ours 1
      }
    }
    if {$ours} {
      incr violations
    } elseif {[string match *obstruction* $sources]} {
      incr against_blockages
    } else {
      incr others
    }
  }
  puts "eco_step_limit: $label leaves $violations routing violations on the ECO's nets, $others among\
    held wires, $against_blockages of held wires against the spacing blockages, and $antennas antenna violations"
  if {$violations + $others > 0} {
    lappend failures "routing violations after $label, see $drc_report"
  }

  # Add the nets of the cells that the route added
  foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]]} {
      puts "eco_step_limit: $label added [$inst getName] ([[$inst getMaster] getName])"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set eco_nets [$net getName] 1
        }
      }
    }
  }

  # Release the held nets and write the route
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  foreach net $held {
    $net destroySWires
    $net clearSpecial
  }
  set routed $eco_dir/${label}_routed.def
  write_def $routed
  set list [open $eco_dir/eco_nets.txt w]
  puts $list [join [lsort [dict keys $eco_nets]] "\n"]
  close $list

  # Splice the routes into the patched DEF and read it as the design
  set spliced $eco_dir/${label}_spliced.def
  puts "eco_step_limit: [exec $python $helper splice --patched $patched --routed $routed \
    --nets $eco_dir/eco_nets.txt --pin-order $eco_dir/port_order.txt --out $spliced]"
  odb::dbChip_destroy [[ord::get_db] getChip]
  read_def $spliced
}
route_eco route

# Fill the rows without decap cells and join the supplies
# Decap cells break the kit's Metal1 spacing rule beside some cells. The
# design read from DEF has no supply rules, so they are given again.
proc fill_rows {} {
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
  global_connect
  check_placement
}
fill_rows


# Keep release 1.1's abstract
# A rerouted net can leave a small area of the base abstract's obstructions
# with no wire in it. A routing blockage keeps each such area, less 0.25 um
# round every wire, so that the chip's view of the block stays as it was
# handed off and no blockage touches a wire. The abstract is then
# compared with the base's byte for byte, and the views check judges it.
proc keep_abstract {} {
  global eco_dir python base_abstract failures lef_tool
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  write_abstract_lef $eco_dir/abstract_check.lef
  write_def $eco_dir/abstract_check.def
  set sram_lefs {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}}]] {
    lappend sram_lefs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef
  }
  puts "eco_step_limit: [exec $python $lef_tool --lef $base_abstract --lost-from $eco_dir/abstract_check.lef \
    --def $eco_dir/abstract_check.def --cell-lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef \
    $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef {*}$sram_lefs --clearance-um 0.25 \
    --layers Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 --out $eco_dir/abstract_lost.tcl 2> /dev/null]"
  source $eco_dir/abstract_lost.tcl
  set kept 0
  foreach layer [array names lef_lost] {
    foreach box $lef_lost($layer) {
      lassign $box x0 y0 x1 y1
      odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
      incr kept
    }
  }
  write_abstract_lef $eco_dir/abstract_check.lef
  set same [expr {[exec sha256sum < $base_abstract] eq [exec sha256sum < $eco_dir/abstract_check.lef]}]
  puts "eco_step_limit: $kept routing blockages keep the base abstract's obstructions, and the abstract\
    [expr {$same ? {equals} : {differs from}}] the base's"
}

# Save the layout, its DEF and its netlist
proc save_layout {name} {
  global eco_dir
  keep_abstract
  write_db $eco_dir/$name.odb
  write_def $eco_dir/$name.def
  write_verilog $eco_dir/$name.v
}

save_layout $final
extract_corners $final {slow fast}
set misses [time_layout after $eco_dir/$final]

# Repair misses on the ECO's own paths
# Only paths to or through a new cell count. New cells alone are sized for
# setup, and a hold miss gets a delay cell before the last data pin of its
# path that an ECO net feeds, never on a clock. A miss on a path of the base
# alone is left and fails the stage.
proc new_cell_pins {} {
  global new_cells
  set pins {}
  foreach name $new_cells {
    foreach iterm [[find_object Inst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  return $pins
}
proc last_eco_load {path_end} {
  global eco_nets
  set found {}
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"
        || [[$iterm getNet] getSigType] eq "CLOCK" || [get_property $pin is_clock]} {
      continue
    }
    if {[dict exists $eco_nets [[$iterm getNet] getName]]} {
      set found $pin
    }
  }
  return $found
}
if {[llength $misses] > 0} {
  puts "eco_step_limit: misses after the route: [join $misses {, }]"
  set masters [dict create]
  foreach name $new_cells {
    dict set masters $name [[[find_object Inst $name] getMaster] getName]
  }
  set pins [new_cell_pins]
  set setup_misses 0
  set padded [dict create]
  foreach miss $misses {
    lassign $miss scene kind
    if {$kind eq "electrical"} {
      continue
    }
    set margin [expr {$kind eq "max" ? $setup_margin : $hold_margin}]
    set ends [dict create]
    foreach option {-through -to} {
      foreach path_end [find_timing_paths $option $pins -path_delay $kind -scenes $scene -slack_max $margin \
          -group_path_count 1000 -endpoint_path_count 1] {
        dict set ends [get_full_name [$path_end pin]] $path_end
      }
    }
    set all [llength [find_timing_paths -path_delay $kind -scenes $scene -slack_max $margin -group_path_count 1000 \
      -endpoint_path_count 1]]
    puts "eco_step_limit: $scene [expr {$kind eq "max" ? "setup" : "hold"}] misses at [dict size $ends] ends\
      of the ECO's paths and [expr {max(0, $all - [dict size $ends])}] of the base's, which are not repaired"
    dict for {name path_end} $ends {
      if {$kind eq "max"} {
        incr setup_misses
        continue
      }
      set pin [last_eco_load $path_end]
      if {$pin ne "" && ![dict exists $padded [get_full_name $pin]]} {
        dict set padded [get_full_name $pin] 1
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name eco_hold -net_name eco_hold
        puts "eco_step_limit: delay cell before [get_full_name $pin]"
      }
    }
  }
  if {$setup_misses > 0} {
    set kept {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![dict exists $masters [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept $inst
      }
    }
    repair_timing -setup -setup_margin $setup_margin -sequence size -skip_last_gasp
    foreach inst $kept {
      $inst setDoNotTouch 0
    }
  }

  # Find the delay cells and the resized new cells
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match eco_hold* $name] && $name ni $new_cells} {
      lappend new_cells $name
      lappend changed $name
    } elseif {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  puts "eco_step_limit: the repair changed [llength $changed] cells"
  if {[llength $changed] > 0} {
    # Place the changed cells on free sites near where they are
    set zones {}
    foreach name $changed {
      set box [[find_object Inst $name] getBBox]
      lappend zones [list [expr {[$box xMin] - 80000}] [expr {[$box yMin] - 80000}] \
        [expr {[$box xMax] + 80000}] [expr {[$box yMax] + 80000}]]
    }
    map_rows $zones $changed
    foreach name $changed {
      set inst [find_object Inst $name]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          open_net $net
        }
      }
      set box [$inst getBBox]
      take_site $name [nearest_site $inst [list [$box xCenter] [$box yCenter]]]
    }
    set moved [legalize $new_cells]
    set existing [lmap name $moved {expr {$name in $new_cells ? [continue] : $name}}]
    if {[llength $existing] > 0} {
      lappend failures "[llength $existing] existing cells moved in the repair's legalization"
    }

    # Route the changed nets and time again
    route_eco repair
    fill_rows
    save_layout $final
    extract_corners $final {slow fast}
    set misses [time_layout after $eco_dir/$final]
  }
}
foreach miss $misses {
  lappend failures "[join $miss { }] misses after the ECO"
}

# Check the antennas of the whole layout
set antennas [check_antennas]
puts "eco_step_limit: $antennas antenna violations in the layout"
if {$antennas > 0} {
  lappend failures "$antennas antenna violations in the layout"
}

# Print the timing before and after
puts [format "eco_step_limit: %-10s %-6s %8s %8s %8s %8s %10s" scene layout setup tns hold tns electrical]
foreach scene $scenes {
  foreach label {before after} {
    lassign [dict get $figures $label $scene] setup setup_tns hold hold_tns electrical
    puts [format "eco_step_limit: %-10s %-6s %8.3f %8.3f %8.3f %8.3f %10d" $scene $label \
      $setup $setup_tns $hold $hold_tns $electrical]
  }
}
report_gating_checks eco_step_limit $scenes

# Compare the clock arrival at the existing clock pins
# The pins on the leaves that took new registers are listed leaf by leaf,
# and the largest change elsewhere after them.
set leaf_names [lsort -unique [lmap {name leaf} $leaf_of {lindex $leaf 0}]]
set changes [dict create]
dict for {name arrival} [clock_arrivals] {
  if {![dict exists $base_arrivals $name]} {
    continue
  }
  set leaf [[[find_object Inst $name] findITerm CLK] getNet]
  set group [expr {[$leaf getName] in $leaf_names ? [$leaf getName] : "elsewhere"}]
  lassign [dict get $base_arrivals $name] base_late base_early
  lassign $arrival after_late after_early
  set late [expr {$after_late - $base_late}]
  set early [expr {$after_early - $base_early}]
  if {![dict exists $changes $group]} {
    dict set changes $group [list 0 0 0 {}]
  }
  lassign [dict get $changes $group] count most_late most_early pin
  if {abs($late) > abs($most_late)} {
    set most_late $late
    set pin $name
  }
  dict set changes $group [list [incr count] $most_late [expr {abs($early) > abs($most_early) ? $early : $most_early}] $pin]
}
foreach group [concat $leaf_names elsewhere] {
  if {[dict exists $changes $group]} {
    lassign [dict get $changes $group] count late early pin
    puts [format "eco_step_limit: clock arrival at %d existing pins on %s changed by up to %+.3f ns late (%s), %+.3f ns early" \
      $count $group $late $pin $early]
  }
}

# Report the worst data paths through the new cells
# Recovery and removal checks at the new registers' resets are left out.
set new_pins [new_cell_pins]
if {[llength $new_pins] > 0} {
  foreach scene $scenes {
    foreach kind {max min} role {setup hold} {
      foreach path_end [find_timing_paths -through $new_pins -path_delay $kind -scenes $scene -group_path_count 50 \
          -endpoint_path_count 1] {
        if {[$path_end check_role] eq $role} {
          puts [format "eco_step_limit: worst %s path through new cells in %s: %.3f ns from %s to %s" $role $scene \
            [expr {[$path_end slack] * 1e9}] [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
          break
        }
      }
    }
  }
}

# List the changed cells and the rerouted nets against the base
# The nets that may change are the edits' nets, the nets whose loads moved,
# the nets that lay over new pins, and those that the repairs touched.
set list [open $eco_dir/eco_nets.txt w]
puts $list [join [lsort [dict keys $eco_nets]] "\n"]
close $list
if {[catch {exec $python $helper compare --base $base_def --final $eco_dir/$final.def \
    --nets $eco_dir/eco_nets.txt} comparison]} {
  lappend failures "the comparison with the base failed"
}
foreach line [split $comparison "\n"] {
  if {$line ne "child process exited abnormally"} {
    puts "eco_step_limit: $line"
  }
}

# Give the verdict
puts "eco_step_limit: [expr {[clock seconds] - $stage_start}] s"
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "eco_step_limit: failed: $failure"
  }
  puts "eco_step_limit: FAIL"
  exit 1
}
puts "eco_step_limit: PASS"
