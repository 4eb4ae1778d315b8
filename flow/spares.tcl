# Spare cells

source [file dirname [info script]]/design.tcl
open_stage 4_place slow
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]

# Count the design's cells by function and drive
# A function is the master name without its drive, such as sg13g2_nand2 for
# sg13g2_nand2_1. Sequential cells, clock gates, ties, delay cells, fill and
# antenna cells are not candidates.
set use_count [dict create]
set flop_count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> function drive]} {
    continue
  }
  if {[string match sg13g2_sdfrbpq_* $name]} {
    dict incr flop_count $name
    continue
  }
  if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"
      || [regexp {^sg13g2_(tie|fill|decap|antenna|dlygate|slgcp|lgcp)} $name]} {
    continue
  }
  dict incr use_count $function
  dict incr use_count $name
}

# Pick a function's most used drive of 1 or 2
proc common_drive {function} {
  global use_count
  set best {}
  foreach drive {1 2} {
    set name ${function}_$drive
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
      continue
    }
    set count [expr {[dict exists $use_count $name] ? [dict get $use_count $name] : 0}]
    if {$best eq "" || $count > [lindex $best 1]} {
      set best [list $name $count]
    }
  }
  if {$best eq ""} {
    error "spares: $function has no cell of drive 1 or 2"
  }
  return [lindex $best 0]
}

# Rank the design's functions by use, most used first
proc ranked_functions {pattern} {
  global use_count
  set ranked {}
  dict for {key count} $use_count {
    if {![regexp {_[0-9]+$} $key] && [regexp $pattern $key]} {
      lappend ranked [list $key $count]
    }
  }
  if {[llength $ranked] == 0} {
    error "spares: the design uses no function matching $pattern"
  }
  return [lmap entry [lsort -integer -decreasing -index 1 $ranked] {lindex $entry 0}]
}

# Choose the mix of a cluster
# Three general functions that the design uses most, its most used AND-OR or
# OR-AND cell, a 2-input multiplexer, an XOR, inverters of drive 1 and 2, a
# buffer and one scan flop with a reset.
set general {}
foreach function [ranked_functions {^sg13g2_}] {
  if {[llength $general] < 3 && ![regexp {^sg13g2_(buf|inv|mux|xor|xnor|[ao][0-9]+)} $function]} {
    lappend general $function
  }
}
set mix [lmap function $general {common_drive $function}]
lappend mix [common_drive [lindex [ranked_functions {^sg13g2_[ao][0-9]+}] 0]]
lappend mix [common_drive sg13g2_mux2]
lappend mix [common_drive [lindex [ranked_functions {^sg13g2_xn?or2$}] 0]]
lappend mix sg13g2_inv_1 sg13g2_inv_2
lappend mix [common_drive sg13g2_buf]
set flop_master {}
dict for {name count} $flop_count {
  if {[regexp {_[12]$} $name] && ($flop_master eq "" || $count > [dict get $flop_count $flop_master])} {
    set flop_master $name
  }
}
if {$flop_master eq ""} {
  error "spares: the design has no sg13g2_sdfrbpq flop of drive 1 or 2"
}
lappend mix $flop_master
foreach name $mix {
  set count [dict merge {} $use_count $flop_count]
  set count [expr {[dict exists $count $name] ? [dict get $count $name] : 0}]
  puts [format "spares: mix %-18s %6d in the design" $name $count]
}

# Map the sites of every row that no fixed cell takes
# The placed logic is packed too tightly in places for a flop to find a free
# gap within the planned distance (the analyzer at x 1502 um, y 421 um had
# none within 146 um), so the spares take their sites over the placed cells,
# and detailed placement then moves those aside.
set row_orient [dict create]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_orient [$box yMin] [$row getOrient]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
set gaps [dict create]
dict for {y spans} $row_spans {
  set used [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  set free {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start end
    set x $start
    foreach box $used {
      lassign $box x1 x2
      if {$x2 <= $x || $x1 >= $end} {
        continue
      }
      if {$x1 > $x} {
        lappend free [list $x $x1]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < $end} {
      lappend free [list $x $end]
    }
  }
  dict set gaps $y $free
}
set row_ys [lsort -integer [dict keys $gaps]]

# Find the free place nearest a point for a cell of a given width
# Rows are measured at their middle. Unless told to look only, the place is
# taken from the map.
proc free_place {width tx ty {look_only 0}} {
  global gaps row_ys site_width row_height
  set best {}
  set rows [lsort -integer -index 0 [lmap y $row_ys {list [expr {abs($y + $row_height / 2 - $ty)}] $y}]]
  foreach entry $rows {
    lassign $entry dy y
    if {$best ne "" && $dy >= [lindex $best 0]} {
      break
    }
    set index 0
    foreach gap [dict get $gaps $y] {
      lassign $gap g1 g2
      if {$g2 - $g1 >= $width} {
        set x [expr {round(($tx - $width / 2.0) / $site_width) * $site_width}]
        set x [expr {min(max($x, $g1), $g2 - $width)}]
        set cost [expr {abs($x + $width / 2.0 - $tx) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y $index]
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "spares: no free place for a cell $width wide near $tx $ty"
  }
  lassign $best cost x y index
  if {$look_only} {
    return [list $x $y]
  }
  lassign [lindex [dict get $gaps $y] $index] g1 g2
  set pieces {}
  if {$x > $g1} {
    lappend pieces [list $g1 $x]
  }
  if {$x + $width < $g2} {
    lappend pieces [list [expr {$x + $width}] $g2]
  }
  dict set gaps $y [lreplace [dict get $gaps $y] $index $index {*}$pieces]
  return [list $x $y]
}

# Move a cluster point to the nearest place where its flop fits
proc flop_point {x y} {
  global flop_master row_height
  set width [[[ord::get_db] findMaster $flop_master] getWidth]
  lassign [free_place $width $x $y 1] px py
  return [list [expr {$px + $width / 2}] [expr {$py + $row_height / 2}]]
}

# Find the macros' channels by query
# A channel lies between two macros whose pin edges face each other, and a
# macro whose pin edge faces no other macro has a pin channel as wide as its
# halo. An MX macro has its pins on its top edge, an R0 macro on its bottom.
set halo [expr {40 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc pin_edge {macro} {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    return [list north [$box yMax]]
  }
  return [list south [$box yMin]]
}
set channels {}
set faced {}
foreach lower $macros {
  lassign [pin_edge $lower] lower_side lower_y
  if {$lower_side ne "north"} {
    continue
  }
  set lower_box [$lower getBBox]
  foreach upper $macros {
    lassign [pin_edge $upper] upper_side upper_y
    set upper_box [$upper getBBox]
    set x1 [expr {max([$lower_box xMin], [$upper_box xMin])}]
    set x2 [expr {min([$lower_box xMax], [$upper_box xMax])}]
    if {$upper_side ne "south" || $x2 <= $x1 || $upper_y <= $lower_y || $upper_y - $lower_y > 3 * $halo} {
      continue
    }
    lappend channels [list $x1 $x2 [expr {($lower_y + $upper_y) / 2}] [expr {($upper_y - $lower_y) / 2}] \
      "[$lower getName] and [$upper getName]"]
    lappend faced $lower $upper
  }
}
foreach macro $macros {
  if {$macro in $faced} {
    continue
  }
  lassign [pin_edge $macro] side y
  set box [$macro getBBox]
  set middle [expr {$side eq "north" ? $y + $halo / 2 : $y - $halo / 2}]
  lappend channels [list [$box xMin] [$box xMax] $middle [expr {$halo / 2}] "the pins of [$macro getName]"]
}

# Put a line of clusters along each channel
# A channel's cells lie within half its width of its middle line, so the
# clusters along the line can stand twice the rest of the planning distance
# apart. Each line is cut into equal spans of at most that length, with a
# cluster in the middle of each. The plan keeps 4 um of the 150 um limit for
# the cluster's centre, which lies beside its flop.
set plan_limit [expr {146.0 * $dbu}]
set points {}
foreach channel $channels {
  lassign $channel x1 x2 y half_width name
  set count [expr {int(ceil(($x2 - $x1) / (2.0 * ($plan_limit - $half_width))))}]
  set step [expr {double($x2 - $x1) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lappend points [flop_point [expr {round($x1 + ($i + 0.5) * $step)}] $y]
  }
  puts [format "spares: %d clusters along the channel of %s, y = %.1f um" $count $name [expr {double($y) / $dbu}]]
}

# List the functional cells
# Spares serve logic cells. Ties, fill and antenna cells are not counted.
set functional {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [regexp {^sg13g2_(tie|fill|decap|antenna)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend functional [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Count a cell at every pin as well
# The scan step adds buffers beside the scan pins, which have no loads yet.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  lappend functional [list [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}] \
    [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]]
}

# Find each cell's distance to the nearest cluster point
proc nearest_distances {cells points} {
  set distances {}
  foreach cell $cells {
    lassign $cell cx cy
    set nearest inf
    foreach point $points {
      set nearest [expr {min($nearest, abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy))}]
    }
    lappend distances $nearest
  }
  return $distances
}

# Lay a grid of candidate points over the core
# The grid's pitch is half of 147 um or less, and every candidate moves to the
# nearest place where a flop fits, off the macros and the keep-out.
set pitch [expr {147.0 * $dbu / 2}]
set columns [expr {int(ceil([$core dx] / $pitch))}]
set lines [expr {int(ceil([$core dy] / $pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $lines}]
set grid {}
for {set line 0} {$line <= $lines} {incr line} {
  for {set column 0} {$column <= $columns} {incr column} {
    lappend grid [flop_point [expr {round([$core xMin] + $column * $step_x)}] \
      [expr {round([$core yMin] + $line * $step_y)}]]
  }
}
set grid [lsort -unique $grid]
puts [format "spares: %d candidate points on a grid of %.1f x %.1f um" [llength $grid] \
  [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]

# Serve the farthest cell first
# The channels' clusters serve first. Then the cell farthest from every
# cluster gets a new one, on the candidate within the planning distance of it
# that serves the most cells still too far, until every cell is served.
set distances [nearest_distances $functional $points]
set added 0
while {1} {
  set worst 0
  set worst_index -1
  set index 0
  foreach distance $distances {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  if {$worst <= $plan_limit} {
    break
  }
  lassign [lindex $functional $worst_index] wx wy
  set far {}
  foreach cell $functional distance $distances {
    if {$distance > $plan_limit && abs([lindex $cell 0] - $wx) + abs([lindex $cell 1] - $wy) <= 2 * $plan_limit} {
      lappend far $cell
    }
  }
  set best {}
  foreach candidate [concat $grid [list [flop_point $wx $wy]]] {
    lassign $candidate x y
    if {abs($x - $wx) + abs($y - $wy) > $plan_limit} {
      continue
    }
    set count 0
    foreach cell $far {
      if {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y) <= $plan_limit} {
        incr count
      }
    }
    if {$best eq "" || $count > [lindex $best 0]} {
      set best [list $count $x $y]
    }
  }
  lassign $best count px py
  lappend points [list $px $py]
  incr added
  set index 0
  foreach cell $functional distance $distances {
    set reach [expr {abs([lindex $cell 0] - $px) + abs([lindex $cell 1] - $py)}]
    if {$reach < $distance} {
      lset distances $index $reach
    }
    incr index
  }
}
puts "spares: $added clusters off the channels, [llength $points] in all"

# Make a spare on the free place nearest its cluster's point
proc place_spare {master_name name tx ty} {
  global row_orient
  set master [[ord::get_db] findMaster $master_name]
  lassign [free_place [$master getWidth] $tx $ty] x y
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

# Build the clusters
# Cells go widest first, each on the free place nearest the cluster's point,
# over the placed logic. Every input is tied low through the cluster's own tie
# cells, eight loads at most each, the flop's clock and reset included, so the
# flop is no sink of a tree and holds 0. Outputs stay open.
set ties_per_tie 8
set order [lsort -command {apply {{a b} {
  expr {[[[ord::get_db] findMaster $b] getWidth] - [[[ord::get_db] findMaster $a] getWidth]}
}}} $mix]
set points [lsort -integer -index 0 [lsort -integer -index 1 -decreasing $points]]
set spare_rows {}
set cluster_members {}
set spare_area 0.0
set cluster 0
foreach point $points {
  lassign $point tx ty
  set members {}
  foreach master_name $order {
    set function [string range $master_name 7 end]
    set inst [place_spare $master_name [format spare_c%02d_%s $cluster $function] $tx $ty]
    lappend members $inst
  }
  set inputs {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set ties {}
  for {set start 0} {$start < [llength $inputs]} {incr start $ties_per_tie} {
    set index [llength $ties]
    set group [lrange $inputs $start [expr {$start + $ties_per_tie - 1}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set tie [place_spare sg13g2_tielo [format spare_c%02d_tie_%d $cluster $index] \
      [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set net [odb::dbNet_create $block [format spare_c%02d_low_%d $cluster $index]]
    [$tie findITerm L_LO] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    lappend ties $tie
  }
  lappend cluster_members [concat $members $ties]
  foreach inst [concat $members $ties] {
    set master [$inst getMaster]
    set role gate
    if {$inst in $ties} {
      set role tie
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      set role flop
    }
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
    lassign [$inst getLocation] x y
    lappend spare_rows [list [$inst getName] [$master getName] $role $cluster \
      [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  incr cluster
}
global_connect

# Check that every functional cell has a cluster within 150 um
# The distance runs from the cell's centre to the centre of the cluster, the
# mean of its cells' centres. Every cluster holds the whole mix.
set centres {}
foreach cluster_cells $cluster_members {
  set sum_x 0
  set sum_y 0
  foreach inst $cluster_cells {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend centres [list [expr {$sum_x / [llength $cluster_cells]}] [expr {$sum_y / [llength $cluster_cells]}]]
}
set worst 0
foreach distance [nearest_distances $functional $centres] {
  set worst [expr {max($worst, $distance)}]
}
puts [format "spares: %d functional cells and pins, the farthest %.1f um from a cluster's centre" [llength $functional] \
  [expr {$worst / double($dbu)}]]
if {$worst > 150.0 * $dbu} {
  error [format "spares: a functional cell is %.1f um from the nearest cluster" [expr {$worst / double($dbu)}]]
}
foreach master_name [concat $mix sg13g2_tielo] {
  puts [format "spares: %-18s %4d placed" $master_name [llength [lsearch -all -index 1 $spare_rows $master_name]]]
}

# Check the area against one point of utilization and the band
# Utilization counts cells over the core less macros and the keep-out, and
# with the spares it must stay within 1.5 points of 52%, as the floorplan
# check and the utilization check hold it.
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
set keepout_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set overlap_x [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set overlap_y [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  set keepout_area [expr {$keepout_area + double($overlap_x) * $overlap_y / $dbu / $dbu}]
}
set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area - $keepout_area}]
set budget [expr {0.01 * $free_area}]
puts [format "spares: %d clusters, %d cells (%d gates, %d flops, %d ties), %.0f um2 against a budget of %.0f um2" \
  $cluster [llength $spare_rows] [llength [lsearch -all -index 2 $spare_rows gate]] \
  [llength [lsearch -all -index 2 $spare_rows flop]] [llength [lsearch -all -index 2 $spare_rows tie]] \
  $spare_area $budget]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "spares: utilization %.2f%% with the spares, %.2f%% without" $utilization \
  [expr {100.0 * ($cell_area - $spare_area) / $free_area}]]
if {$spare_area > $budget} {
  error "spares: the spares take more than one point of utilization"
}
if {abs($utilization - 52.0) > 1.5} {
  error [format "spares: utilization %.2f%% with the spares lies outside 50.5 to 53.5%%" $utilization]
}

# Legalize the logic around the spares
detailed_placement
check_placement

# Write the spare list
set spare_file [open $build_dir/spares.tsv w]
puts $spare_file [join {instance master role cluster x_um y_um} "\t"]
foreach row $spare_rows {
  puts $spare_file [join $row "\t"]
}
close $spare_file
puts "spares: wrote $build_dir/spares.tsv"

save_stage 4_spares
