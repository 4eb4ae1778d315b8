# Placement

source [file dirname [info script]]/design.tcl
open_stage 3_pdn slow

# Route signals on Metal2 to Metal5
set_routing_layers -signal Metal2-Metal5

# Buffer the ports
buffer_ports

# Buffer the inputs that buffer_ports leaves out
# It skips inputs that the constraints hold constant, such as test_mode and
# scan_en, whose only loads here are the clock gates' test enables. The scan
# inputs have no loads yet, and the scan step buffers them and builds the scan
# enable tree behind this buffer.
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0 || ([llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets $name] -buffer_name ${name}_buffer -net_name ${name}_buffered
  puts "place: buffered $name"
}

# Keep the nets between ports and their buffers
# Timing repair would otherwise take a port buffer out and hang logic on the
# port. The scan step keeps those of the scan inputs once it buffers them.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    $net setDoNotTouch 1
  }
}

# Leave room for the root chains beside the clk_smp pin
# The pin sits in a channel 79 um high between the keep-out and the pickup
# snapshot buffer. Every clk_smp tree hangs on the trunk buffer there through
# a feed buffer and a root chain, and the trim step swaps chain cells up to
# buf_16. With the channel's rows full, trimmed cells were legalized up to
# 69 um away and missed their delay by up to 0.09 ns. Global placement keeps
# the area beside the pin at 30% density, and the blockage goes once it is
# done, so that the spare clusters may use the area.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set smp_pin [[[ord::get_db_block] findBTerm clk_smp] getBBox]
set pin_y [expr {([$smp_pin yMin] + [$smp_pin yMax]) / 2.0 / $dbu}]
set core_x [expr {[$core xMin] / double($dbu)}]
set chain_room [create_blockage -region [list $core_x [expr {$pin_y - 50}] [expr {$core_x + 90}] [expr {$pin_y + 15}]] -max_density 30]

# Spread the cells
# Timing is left out of global placement. The scan flops' SCD and SCE pins
# are still open here, and setup closed with over 1 ns to spare after the
# clock tree on the first synthesis.
global_placement -density 0.62 -routability_driven
odb::dbBlockage_destroy $chain_room

# Keep the clock generation cells beside their clock pins
# The divider with its clock buffer, its reset synchronizer and its logic, and
# the clock muxes come before every divided sink, so their wires count in full
# in the divided trees' insertion delay. The clk_cfg mux goes beside the
# clk_cfg pin for the same reason.
proc move_beside_port {cells port} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set pin [[[ord::get_db_block] findBTerm $port] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin] + 10 * $dbu), [$core xMax] - 30 * $dbu)}]
  set y [expr {min(max([$pin yMin], [$core yMin] + 10 * $dbu), [$core yMax] - 10 * $dbu)}]
  foreach inst $cells {
    $inst setLocation $x $y
  }
  puts "place: [llength $cells] clock generation cells beside $port"
}
set divider_cells {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    set source [sta::sta_to_db_pin [get_property $clock sources]]
    lappend divider_cells [$source getInst]
    foreach cell [get_fanin -to [get_property $clock sources] -flat -only_cells -startpoints_only] {
      set divider [sta::sta_to_db_inst $cell]
      if {[$divider findITerm CLK] ne "NULL"} {
        set divider_clock [driver_of $divider CLK]
      }
    }
  }
}
lappend divider_cells $divider_clock
foreach iterm [[[$divider_clock findITerm X] getNet] getITerms] {
  set register [$iterm getInst]
  if {$register eq $divider_clock} {
    continue
  }
  lappend divider_cells $register
  foreach pin {D RESET_B} {
    foreach cell [get_fanin -to [sta::db_to_sta_pin [$register findITerm $pin]] -flat -only_cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL" && [$inst findITerm CLK] eq "NULL"} {
        lappend divider_cells $inst
      }
    }
  }
}
move_beside_port [lsort -unique $divider_cells] clk_smp
set cfg_mux [[lindex [[[[ord::get_db_block] findBTerm clk_cfg] getNet] getITerms] 0] getInst]
move_beside_port [list $cfg_mux] clk_cfg

# Keep each port buffer beside its pin
# Global placement draws a port buffer toward its loads, and one input buffer
# went 235 um from its pin. The long port wire then sat outside the buffer,
# where the hand-off timing model lumps it into one pin load and missed the
# block's own timing by 0.06 ns.
set port_buffers 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match sg13g2_buf* [[$buffer getMaster] getName]]} {
    continue
  }
  set pin [[[ord::get_db_block] findBTerm $name] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {min(max([$pin xMin], [$core xMin] + 2 * $dbu), [$core xMax] - 10 * $dbu)}]
  set y [expr {min(max([$pin yMin], [$core yMin] + 2 * $dbu), [$core yMax] - 5 * $dbu)}]
  $buffer setLocation $x $y
  incr port_buffers
}
puts "place: $port_buffers port buffers beside their pins"

# Place each coarse gate at the centroid of its registers
# The gate is the root of its own subtree, so its wires spread evenly from
# there. Where the centroid falls on a macro or its halo, legalization takes
# the gate to the nearest row.
foreach gate [clock_gates coarse] {
  set sinks [sinks_behind [[$gate findITerm GCLK] getNet]]
  if {[llength $sinks] == 0} {
    error "place: [$gate getName] drives no register"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set master [$gate getMaster]
  set x [expr {round($sum_x / [llength $sinks] - [$master getWidth] / 2.0)}]
  set y [expr {round($sum_y / [llength $sinks] - [$master getHeight] / 2.0)}]
  $gate setLocation $x $y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "place: %s at %.1f %.1f um, the centroid of its %d registers" [$gate getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $sinks]]
}

# Give each tied input its own tie cell
# Registers without a reset have RESET_B tied high, so one tie cell per load
# keeps these nets short instead of buffering one tie across the die.
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement
report_design_area

save_stage 4_place
