# Placement utilization

# Utilization is the standard-cell area at placement, after scan insertion and
# before the clock tree, over the core less macros and the keep-out, with the
# spare cells counted. The outline is set from the synthesized area, so a
# placement more than 1.5 points away from the target means that the outline
# or the cells have moved.
set target_pct 52.0
set band_pct 1.5
set keepout_width_share 0.2
set keepout_height_share 0.25

# Check the inputs
foreach name {DEF LEF SPARES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "utilization: environment variable $name is not set"
  }
}
foreach file [concat $::env(LEF) $::env(DEF) $::env(SPARES)] {
  if {![file readable $file]} {
    error "utilization: cannot read $file"
  }
}

# Read the spare list
set spares [dict create]
set spare_file [open $::env(SPARES)]
if {[gets $spare_file] ne [join {instance master role cluster x_um y_um} "\t"]} {
  error "utilization: $::env(SPARES) has no spare list header"
}
while {[gets $spare_file line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 6} {
    error "utilization: unparsed spare list line '$line'"
  }
  dict set spares [lindex $fields 0] [lindex $fields 1]
}
close $spare_file

# Read the placed design
foreach lef $::env(LEF) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc area_um2 {rect_area} {
  global dbu
  return [expr {double($rect_area) / $dbu / $dbu}]
}

# Find the core and the keep-out
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core area] <= 0} {
  error "utilization: the DEF has no rows, so no core area"
}
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
set keepout [odb::Rect]
$keepout init [$die xMin] [$die yMin] \
  [expr {[$die xMin] + round($die_width * $keepout_width_share)}] \
  [expr {[$die yMin] + round($die_height * $keepout_height_share)}]
puts [format "utilization: core %.1f um2, keep-out %.1f um2" [area_um2 [$core area]] [area_um2 [$keepout area]]]

# Overlap of two rectangles
proc overlap {a b} {
  set width [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
  set height [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
  if {$width <= 0 || $height <= 0} {
    return 0
  }
  return [expr {wide($width) * $height}]
}

# Add up cells and macros
set cell_area 0
set cells 0
set spare_area 0
set spare_count 0
set scan_flops 0
set macro_area 0
set macros 0
set left_out 0
set keepout_core [overlap $keepout $core]
set keepout_in_core [odb::Rect]
$keepout_in_core init [expr {max([$keepout xMin], [$core xMin])}] [expr {max([$keepout yMin], [$core yMin])}] \
  [expr {max(min([$keepout xMax], [$core xMax]), max([$keepout xMin], [$core xMin]))}] \
  [expr {max(min([$keepout yMax], [$core yMax]), max([$keepout yMin], [$core yMin]))}]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    error "utilization: [$inst getName] is not placed"
  }
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + [overlap $box $core]}]
    set keepout_core [expr {$keepout_core - [overlap $box $keepout_in_core]}]
  } elseif {[$master isFiller] || [$master isPad] || [$master isEndCap]} {
    incr left_out
  } else {
    incr cells
    set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
    if {[dict exists $spares [$inst getName]]} {
      if {[dict get $spares [$inst getName]] ne [$master getName]} {
        error "utilization: spare [$inst getName] is [$master getName], listed as [dict get $spares [$inst getName]]"
      }
      incr spare_count
      set spare_area [expr {$spare_area + wide([$master getWidth]) * [$master getHeight]}]
    } elseif {[string match sg13g2_sdf* [$master getName]]} {
      incr scan_flops
    }
  }
}
if {$scan_flops == 0} {
  error "utilization: the DEF holds no scan flops, so it is not the design after scan insertion"
}
if {$spare_count != [dict size $spares]} {
  error "utilization: [expr {[dict size $spares] - $spare_count}] listed spares are not in the DEF"
}
set free_area [expr {[$core area] - $macro_area - $keepout_core}]
set utilization [expr {100.0 * $cell_area / $free_area}]

puts [format "utilization: %d cells (%d scan flops, %d spares), %.1f um2, spares %.1f um2" $cells $scan_flops \
  $spare_count [area_um2 $cell_area] [area_um2 $spare_area]]
puts [format "utilization: %d macros, %.1f um2 in the core" $macros [area_um2 $macro_area]]
puts [format "utilization: %d fill, pad or end cells left out" $left_out]
puts [format "utilization: free core %.1f um2, utilization %.2f%% with the spares, %.2f%% without, target %.1f%% within %.1f points" \
  [area_um2 $free_area] $utilization [expr {100.0 * ($cell_area - $spare_area) / $free_area}] $target_pct $band_pct]

if {abs($utilization - $target_pct) > $band_pct} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"
