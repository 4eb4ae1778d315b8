# Floorplan

source [file dirname [info script]]/design.tcl

# Read the kit and the netlist
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_timing_views slow
read_verilog $build_dir/synth/pkda.v
link_design pkda
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# Sum the cell and macro areas of the netlist
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match sg13g2_dfrbp* [$master getName]]} {
    incr flop_count
  }
}

# Add what scan and placement bring before the clock tree
# Each scan flop is 3.84 um wider than its plain twin. On the first synthesis
# placement added 7% more: a tie cell for each tied pin, repair and port
# buffers, the scan enable tree and the lockup latches.
set scan_area [expr {$flop_count * 3.84 * $row_height}]
set placement_growth 1.07
set placed_area [expr {($cell_area + $scan_area) * $placement_growth}]
puts [format "floorplan: cells %.0f um2, scan %.0f um2, at placement %.0f um2, macros %.0f um2" \
  $cell_area $scan_area $placed_area $macro_area]

# Solve the outline for 52% utilization
# Utilization counts cells over the core less macros and the keep-out. With a
# die of 1.6 H by H, margins mx and my, and the keep-out of a fifth of the width
# by a quarter of the height, the free area is 1.52 H^2 - (2.88 my + 1.75 mx) H
# + 3 mx my, which is set equal to macros plus cells at 52%.
set utilization 0.52
set aspect_ratio 1.6
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set needed [expr {$macro_area + $placed_area / $utilization}]
set qa 1.52
set qb [expr {-(2.88 * $margin_y + 1.75 * $margin_x)}]
set qc [expr {3 * $margin_x * $margin_y - $needed}]
set height [expr {(-$qb + sqrt($qb * $qb - 4 * $qa * $qc)) / (2 * $qa)}]
puts [format "floorplan: outline solved for 52%% from this netlist is %.2f um high" $height]

# Take the outline frozen with the RTL
# The frozen outline is 1693.44 x 1058.40 um, solved from the netlist of the
# frozen RTL of release 3.0: 488,440 um2 of cells and 4,261 flops, 588,810
# um2 predicted at placement and 524,675 um2 of macros give 1055.69 um. A
# height just under the frozen one snaps to the same 276 rows below.
set height 1058.0

# Snap the core to whole rows and sites
set rows [expr {int(ceil(($height - 2 * $margin_y) / $row_height))}]
set die_height [expr {$rows * $row_height + 2 * $margin_y}]
set sites [expr {int(round(($aspect_ratio * $die_height - 2 * $margin_x) / $site_width))}]
set die_width [expr {$sites * $site_width + 2 * $margin_x}]
puts [format "floorplan: die %.2f x %.2f um, %d rows of %d sites" $die_width $die_height $rows $sites]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Round a length in microns down to the row or site grid
proc to_grid {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Block the process monitor's keep-out
# The keep-out belongs to the die's south-west corner, so the routing blockages
# start at the die edge, and no cell or wire below TopMetal1 enters it.
set keepout_width [expr {ceil($die_width / 5.0 / $site_width) * $site_width}]
set keepout_height [expr {ceil($die_height / 4.0 / 0.42) * 0.42}]
odb::dbBlockage_create $block 0 0 \
  [expr {round($keepout_width * $dbu)}] [expr {round($keepout_height * $dbu)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] 0 0 \
    [expr {round($keepout_width * $dbu)}] [expr {round($keepout_height * $dbu)}]
}
puts [format "floorplan: keep-out %.2f x %.2f um" $keepout_width $keepout_height]

# Find the macros by master and instance name
proc find_macros {master_name {name_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set delay_memory [find_macros RM_IHPSG13_2P_256x32_c2_bm_bist]
set pickup_buffer [find_macros RM_IHPSG13_2P_512x16_c2_bm_bist *u_pu_buf*]
set kicker_buffer [find_macros RM_IHPSG13_2P_512x16_c2_bm_bist *u_km_buf*]
set banks [find_macros RM_IHPSG13_1P_64x64_c2_bm_bist]
set harmonic_store [find_macros RM_IHPSG13_1P_256x32_c2_bm_bist]

# Size a macro in microns
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [macro_size $delay_memory] delay_width delay_height
lassign [macro_size $pickup_buffer] buffer_width buffer_height
lassign [macro_size [lindex $banks 0]] bank_width bank_height
lassign [macro_size $harmonic_store] store_width store_height

# Place a macro with its lower left corner on the row and site grid
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [to_grid $x 0.48] [to_grid $y 3.78]]
  $inst setPlacementStatus FIRM
}

# Size the south band from the real-time path
# The band holds the delay memory and the interpolator east of the keep-out,
# and its height is set by the real-time cells at the target utilization.
set core_left $margin_x
set core_right [expr {$die_width - $margin_x}]
set core_bottom $margin_y
set core_top [expr {$die_height - $margin_y}]
set realtime_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [string match u_realtime* [$inst getName]]} {
    set master [$inst getMaster]
    set realtime_area [expr {$realtime_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set band_width [expr {$core_right - $keepout_width}]
set band_height [expr {($realtime_area / $utilization + $delay_width * $delay_height) / $band_width}]
set band_top [expr {$core_bottom + max($band_height, $delay_height + 80.0)}]
puts [format "floorplan: real-time cells %.0f um2, south band up to y = %.0f um" $realtime_area $band_top]

# Place the delay memory against the keep-out, pins facing north
# A gap there would leave a strip of rows too narrow for the grid to reach.
set channel 80.0
put_macro $delay_memory $keepout_width $core_bottom MX

# Place the snapshot buffers on the west side, pins facing a shared channel
set input_height 80.0
set snapshot_bottom [expr {max($band_top, $keepout_height + $input_height)}]
put_macro $pickup_buffer $core_left $snapshot_bottom MX
put_macro $kicker_buffer $core_left [expr {$snapshot_bottom + $buffer_height + $channel}] R0

# Place the banks in the north-east in two facing pairs
# Each pair shares the channel of its read-modify-write logic, and the pairs
# meet back to back. The banks keep 60 um from the east core edge, so each
# channel is entered from both ends: with one mouth, global routing found 552
# nets crossing 292 tracks there.
set bank_x [expr {$core_right - $bank_width - 60.0}]
set pair_gap 15.12
set bank_y [expr {$core_top - $bank_height}]
put_macro [lindex $banks 3] $bank_x $bank_y R0
set bank_y [expr {$bank_y - $channel - $bank_height}]
put_macro [lindex $banks 2] $bank_x $bank_y MX
set bank_y [expr {$bank_y - $pair_gap - $bank_height}]
put_macro [lindex $banks 1] $bank_x $bank_y R0
set bank_y [expr {$bank_y - $channel - $bank_height}]
put_macro [lindex $banks 0] $bank_x $bank_y MX

# Place the harmonic store above the south band, pins facing the analyzer
put_macro $harmonic_store [expr {$core_right - $store_width}] $band_top MX

# Report the macros
foreach inst [list $delay_memory $pickup_buffer $kicker_buffer {*}$banks $harmonic_store] {
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-4s %8.2f %8.2f %8.2f %8.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Cut the rows under the macros
# The SRAMs draw their N-well close to their edges, and rows that started
# 1.8 um from a 512x16 buffer's side or 2 um above the harmonic store broke the
# kit's minimum P-well width (NW.b1), so rows keep 4 um from every macro edge.
cut_rows -halo_width_x 4.0 -halo_width_y 4.0

# Start the rows that touch the keep-out one site east of its edge
# cut_rows leaves rows under a placement blockage whole. The keep-out's top
# edge lies on a row boundary, and the rail there is half inside it, so the
# row above the keep-out is cut as well. The cells draw their N-well 0.24 um
# west of their outline, so a row that started on the edge put N-well into
# the keep-out, where the chip's monitor cells may abut it.
set keepout_right [expr {round($keepout_width * $dbu)}]
set keepout_top [expr {round($keepout_height * $dbu)}]
set cut_count 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$x >= $keepout_right || $y > $keepout_top} {
    continue
  }
  set site [$row getSite]
  set spacing [$row getSpacing]
  set skipped [expr {int(ceil(double($keepout_right - $x) / $spacing)) + 1}]
  set remaining [expr {[$row getSiteCount] - $skipped}]
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$remaining > 0} {
    odb::dbRow_create $block $name $site [expr {$x + $skipped * $spacing}] $y \
      $orientation HORIZONTAL $remaining $spacing
  }
  incr cut_count
}
puts "floorplan: $cut_count rows cut at the keep-out"

# Find the span of each edge's pins
# West pins run from 5 um above the keep-out to 5 um below the pickup buffer,
# DAC pins from 10 um above the core edge to 10 um below the top of the south
# band, register port pins from 10 um inside the core to 10 um west of the
# banks, and test pins from 40 um east of the delay memory to 10 um inside the
# core.
set pin_spans [dict create \
  west [list [expr {$keepout_height + 5.0}] [expr {$snapshot_bottom - 5.0}]] \
  east [list [expr {$core_bottom + 10.0}] [expr {$band_top - 10.0}]] \
  north [list [expr {$core_left + 10.0}] [expr {$bank_x - 10.0}]] \
  south [list [expr {$keepout_width + $delay_width + 40.0}] [expr {$core_right - 10.0}]]]
dict for {side span} $pin_spans {
  puts [format "floorplan: %s pins span %.2f to %.2f um" $side {*}$span]
}

# Place the pins from the table
# The chip is laid out against these places, and place_pins moves them with
# every new netlist. The table keeps the order of release 1.2's pins on each
# edge, and scripts/pin_table.py --refit places them again in the spans above
# when the outline changes. A pin off its edge or span stops the step.
set pin_file [open [file dirname [info script]]/pins.tsv]
set pin_count 0
set tolerance 0.001
while {[gets $pin_file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] name side layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    error "floorplan: the table's pin $name is not a port"
  }
  lassign [dict get $pin_spans $side] low high
  set along [expr {$side in {west east} ? $y : $x}]
  switch $side {
    west {set edge [expr {$x - $width / 2}]}
    east {set edge [expr {$x + $width / 2 - $die_width}]}
    south {set edge [expr {$y - $height / 2}]}
    north {set edge [expr {$y + $height / 2 - $die_height}]}
  }
  if {abs($edge) > $tolerance || $along < $low - $tolerance || $along > $high + $tolerance} {
    error [format "floorplan: the table puts %s at %.3f %.3f um, off the %s edge or its span %.2f to %.2f um" \
      $name $x $y $side $low $high]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr pin_count
}
close $pin_file
set port_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr port_count
  }
}
if {$pin_count != $port_count} {
  error "floorplan: the table places $pin_count pins, the design has $port_count signal ports"
}
puts "floorplan: $pin_count pins placed from the table"

save_stage 1_floorplan
