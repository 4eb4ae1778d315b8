# DAC format ECO on the release 2.0 layout

set ::clock_tree_built 1
source [file dirname [info script]]/design.tcl
set helper [file normalize [file join [file dirname [info script]] .. scripts eco_dac_splice.py]]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set base_dir $::env(BASE_DIR)
set eco_dir $build_dir
set final 9_dac_format
file mkdir $eco_dir

# Remove the outputs of an earlier run, so that none is taken for this one's
foreach name [list $final.odb $final.def $final.v ${final}_slow.spef ${final}_fast.spef used_spares.tsv spares.tsv \
    scan_chains.txt eco_nets.txt] {
  file delete -force $eco_dir/$name
}
set failures {}

# Stop the stage with a verdict line
proc stop {message} {
  puts "eco_dac_format: FAIL, $message"
  error "eco_dac_format: $message"
}

# Read the base
read_db $base_dir/8_finish.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Note the order of the ports
# A design read from DEF takes its ports in the file's order, and the
# abstract lists them in that order, so the final DEF keeps the base's.
set list [open $eco_dir/port_order.txt w]
foreach bterm [$block getBTerms] {
  puts $list [$bterm getName]
}
close $list

# Read the spare list
set spare_file [open $::env(SPARES)]
set header [gets $spare_file]
if {$header ne [join {instance master role cluster x_um y_um} "\t"]} {
  stop "$::env(SPARES) has no spare list header"
}
set spares [dict create]
while {[gets $spare_file line] >= 0} {
  lassign [split $line "\t"] name master role cluster x y
  dict set spares $name [list $master $role $cluster $x $y]
}
close $spare_file

# Spares of the fix
# The register sits in the cluster beside the register file, so that its
# write, read-back, clock, reset and scan nets stay short. A second register
# in the cluster beside the output registers takes the bit into clk_smp, since
# the hand-off timing model leaves out paths that the divided clocks launch
# to an output. From there buffers carry the bit south of the harmonic
# store's memory, whose Metal1 to Metal4 block the straight way east, to the
# format gate in the cluster nearest the port buffer of dac_data[15]. Every
# span stays under its input's antenna length, so the repeaters are inverter
# pairs where a span is longer than a buffer's input takes.
set used {
  spare_c32_sdfrbpq_1 {CONTROL.DAC_TWOS register, clk_q}
  spare_c32_mux2_2 {DAC_TWOS write multiplexer}
  spare_c32_nand2_1 {DAC_TWOS read term}
  spare_c32_nand2b_1 {read data bit 3, OR of the read term}
  spare_c33_inv_2 {DAC_TWOS repeater, first inverter}
  spare_c33_inv_1 {DAC_TWOS repeater, second inverter}
  spare_c34_sdfrbpq_1 {DAC_TWOS taken into clk_smp}
  spare_c34_inv_2 {format bit repeater, first inverter}
  spare_c49_inv_2 {format bit repeater, second inverter}
  spare_c57_xnor2_1 {format gate of dac_data[15]}
}
dict for {name role} $used {
  if {![dict exists $spares $name]} {
    stop "$name is not on the spare list"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex [dict get $spares $name] 0]} {
    stop "$name is missing or not of its listed type"
  }
}

# Find an instance, a pin and a net, or stop
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    stop "no instance $name"
  }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    stop "no pin $name/$pin"
  }
  return $iterm
}

proc net_of {name pin} {
  set net [[find_iterm $name $pin] getNet]
  if {$net eq "NULL"} {
    stop "$name/$pin is on no net"
  }
  return $net
}

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  stop "[$net getName] has no driver"
}

proc fanout {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign [location $first] x0 y0
  lassign [location $second] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Name the nets of the base that the fix joins
# The base is frozen, so its synthesis names stay. Each is checked against
# the cell that drives it.
set output_register {u_realtime.u_interp.dac_data\[15\]$_DFF_PN0_}
set output_word [net_of $output_register Q]
set port_net [[$block findBTerm {dac_data[15]}] getNet]
set port_buffer [[driver_of_net $port_net] getInst]
if {[[$port_buffer findITerm A] getNet] ne $output_word} {
  stop "the port buffer of dac_data\[15\] is not on the output register"
}
set expected {
  _29346_ _58370_
  _01015_ _30042_
  _01159_ _30185_
  {u_bridge.hold_wdata\[3\]} {u_bridge.hold_wdata\[3\]$_DFFE_PP_}
}
dict for {name driver} $expected {
  set net [$block findNet $name]
  if {$net eq "NULL" || [[[driver_of_net $net] getInst] getName] ne $driver} {
    stop "net $name is missing or not driven by $driver"
  }
}
set write_strobe [$block findNet _29346_]
set control_select [$block findNet _01015_]
set read_bit [$block findNet _01159_]
set write_bit [$block findNet {u_bridge.hold_wdata\[3\]}]
set read_gate [find_inst _30188_]
if {[fanout $read_bit] != 1 || [[$read_gate findITerm B1] getNet] ne $read_bit} {
  stop "_01159_ does not feed _30188_/B1 alone"
}

# Note the pins and wiring of the base
# Nets with wiring on Metal5 keep it, so a pin that they gain is routed as a
# branch onto their wiring, and a pin that they lose takes only the wiring
# that served it alone.
proc on_metal5 {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal5"} {
      return 1
    }
  }
  return 0
}

# Tell whether a net has the right root
# A reset net must come from its domain's reset synchronizer and a scan
# enable net from the scan_en port, each through an even number of
# inverters.
proc trace_root {net} {
  set inversions 0
  while 1 {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set inst [[driver_of_net $net] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master match kind]} {
      if {$kind eq "inv"} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list [$inst getName] $inversions]
  }
}

proc check_root {net root} {
  lassign [trace_root $net] found inversions
  if {$found ne $root || $inversions % 2} {
    stop "[$net getName] comes from $found through $inversions inverters, not from $root"
  }
}

# Find the hookups of a spare register
# The register joins the chain between two neighbours of its own clock tree
# that sit on one leaf within 150 um of it, where the first drives the
# second's scan input directly on a net without Metal5 wiring, and it takes
# their leaf. Its reset and scan enable nets are the nearest of their trees
# whose drivers have room for one more load, among the nets of the flops
# within 150 um.
proc hookups {register leaf_pattern reset_root} {
  global block dbu chains
  set inst [find_inst $register]
  set best ""
  foreach line $chains {
    set flops [lrange $line 1 end]
    foreach before [lrange $flops 0 end-1] after [lrange $flops 1 end] {
      set first [$block findInst [string map {[ \\[ ] \\]} $before]]
      set second [$block findInst [string map {[ \\[ ] \\]} $after]]
      if {$first eq "NULL" || $second eq "NULL"} {
        continue
      }
      set gap [expr {[distance $inst $first] + [distance $inst $second]}]
      if {$gap > 300 * $dbu || ($best ne "" && $gap >= [lindex $best 2])} {
        continue
      }
      set leaf [[$first findITerm CLK] getNet]
      set link [[$first findITerm Q] getNet]
      if {$leaf ne [[$second findITerm CLK] getNet] || ![string match $leaf_pattern [$leaf getName]]
          || [fanout $leaf] >= 8 || [[$second findITerm SCD] getNet] ne $link || [on_metal5 $link]} {
        continue
      }
      set best [list $first $second $gap]
    }
  }
  if {$best eq ""} {
    stop "no chain link on a $leaf_pattern leaf lies near $register"
  }
  lassign $best first second gap
  set result [dict create before [$first getName] after [$second getName] \
    leaf [[$first findITerm CLK] getNet] link [[$first findITerm Q] getNet]]
  foreach {pin root} [list RESET_B $reset_root SCE scan_en] {
    set nearest ""
    foreach other [$block getInsts] {
      if {[$other findITerm $pin] eq "NULL" || [distance $inst $other] > 150 * $dbu} {
        continue
      }
      set net [[$other findITerm $pin] getNet]
      if {$net eq "NULL" || [fanout $net] >= 8 || [string match spare_* [$net getName]]} {
        continue
      }
      lassign [trace_root $net] found inversions
      if {$found ne $root || $inversions % 2} {
        continue
      }
      set gap [distance $inst [[driver_of_net $net] getInst]]
      if {$nearest eq "" || $gap < [lindex $nearest 1]} {
        set nearest [list $net $gap]
      }
    }
    if {$nearest eq ""} {
      stop "no $pin net of $root near $register has room"
    }
    dict set result $pin [lindex $nearest 0]
  }
  puts "eco_dac_format: $register on clock [[dict get $result leaf] getName] ([fanout [dict get $result leaf]] loads),\
    reset [[dict get $result RESET_B] getName] ([fanout [dict get $result RESET_B]]), scan enable\
    [[dict get $result SCE] getName] ([fanout [dict get $result SCE]]), chain [dict get $result before] ->\
    $register -> [dict get $result after]"
  return $result
}

# Read the chains
set source [open $::env(BASE_CHAINS)]
set chains {}
foreach line [split [string trimright [read $source] "\n"] "\n"] {
  if {![string match #* $line]} {
    lappend chains $line
  }
}
close $source

# Find the hookups of the two registers
# The format bit is a clk_q register, taken into clk_smp by a second
# register beside the output registers.
set register spare_c32_sdfrbpq_1
set sampler spare_c34_sdfrbpq_1
set register_hookups [hookups $register clknet_leaf_*__00459_ u_clocks.u_q_reset_sync.u_bypass]
set sampler_hookups [hookups $sampler clknet_leaf_*_clk_smp_tree* u_clocks.u_smp_reset_sync.u_bypass]

# Check a forced scan enable net, to show the trace failing
if {[info exists ::env(ECO_SCAN_NET)]} {
  check_root [$block findNet $::env(ECO_SCAN_NET)] scan_en
}

# Reconnect a pin
# Every net that gains or loses a pin is one of the ECO's nets.
set eco_nets [dict create]
set gained [dict create]
set lost [dict create]
proc reconnect {inst_name pin net_name} {
  global block eco_nets gained lost
  set iterm [find_iterm $inst_name $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      return
    }
    set box [$iterm getBBox]
    dict lappend lost [$old getName] [list [$iterm getMTerm] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict set eco_nets [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  $iterm connect $net
  dict lappend gained $net_name "$inst_name/$pin"
  dict set eco_nets $net_name 1
}

# Free the used spares and their ties
# Spares and their tie nets are dont_touch, so that no repair takes them.
set tie_nets {}
dict for {name role} $used {
  set inst [find_inst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend tie_nets [$net getName]
    }
  }
}

# Apply the fix
set twos dac_twos
set format_net dac_data_format
foreach {flop found data output} [list $register $register_hookups dac_twos_next $twos \
    $sampler $sampler_hookups dac_twos_east1 dac_twos_smp] {
  reconnect $flop CLK [[dict get $found leaf] getName]
  reconnect $flop RESET_B [[dict get $found RESET_B] getName]
  reconnect $flop SCE [[dict get $found SCE] getName]
  reconnect $flop SCD [[dict get $found link] getName]
  reconnect $flop D $data
  reconnect $flop Q $output
  reconnect [dict get $found after] SCD $output
}
reconnect spare_c32_mux2_2 S [$write_strobe getName]
reconnect spare_c32_mux2_2 A1 [$write_bit getName]
reconnect spare_c32_mux2_2 A0 $twos
reconnect spare_c32_mux2_2 X dac_twos_next
reconnect spare_c32_nand2_1 A [$control_select getName]
reconnect spare_c32_nand2_1 B $twos
reconnect spare_c32_nand2_1 Y dac_twos_read_n
reconnect spare_c32_nand2b_1 A_N [$read_bit getName]
reconnect spare_c32_nand2b_1 B dac_twos_read_n
reconnect spare_c32_nand2b_1 Y dac_twos_read
reconnect _30188_ B1 dac_twos_read
reconnect spare_c33_inv_2 A $twos
reconnect spare_c33_inv_2 Y dac_twos_south
reconnect spare_c33_inv_1 A dac_twos_south
reconnect spare_c33_inv_1 Y dac_twos_east1
reconnect spare_c34_inv_2 A dac_twos_smp
reconnect spare_c34_inv_2 Y dac_twos_east2
reconnect spare_c49_inv_2 A dac_twos_east2
reconnect spare_c49_inv_2 Y dac_twos_east3
reconnect spare_c57_xnor2_1 A [$output_word getName]
reconnect spare_c57_xnor2_1 B dac_twos_east3
reconnect spare_c57_xnor2_1 Y $format_net
reconnect [$port_buffer getName] A $format_net

# Check the fanout of every net of the fix
dict for {name unused} $eco_nets {
  set net [$block findNet $name]
  if {[fanout $net] > 8} {
    lappend failures "$name drives [fanout $net] loads"
  }
}

# Sort the ECO's nets
# A net with Metal5 wiring keeps it. The wiring that served only a pin that
# the net lost, or else only the existing load nearest its new pins, is cut
# back to the via where it leaves the kept wiring, and an island of the new
# pins and that load is routed to the cut. Every other ECO net loses its
# wiring and is routed anew.
set islands [dict create]
set prune_requests {}
dict for {name unused} $eco_nets {
  set net [$block findNet $name]
  if {![on_metal5 $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  set new_pins [expr {[dict exists $gained $name] ? [dict get $gained $name] : {}}]
  set cut_pins [expr {[dict exists $lost $name] ? [dict get $lost $name] : {}}]
  set island_pins $new_pins
  if {[llength $cut_pins] == 0} {
    set target [find_inst [lindex [split [lindex $new_pins 0] /] 0]]
    set nearest ""
    foreach iterm [$net getITerms] {
      set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$label in $new_pins || ![$iterm isInputSignal]} {
        continue
      }
      set gap [distance $target [$iterm getInst]]
      if {$nearest eq "" || $gap < [lindex $nearest 1]} {
        set nearest [list $iterm $gap]
      }
    }
    set iterm [lindex $nearest 0]
    set box [$iterm getBBox]
    lappend cut_pins [list [$iterm getMTerm] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend island_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set anchors {}
  foreach iterm [$net getITerms] {
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $island_pins} {
      continue
    }
    set box [$iterm getBBox]
    lappend anchors "Metal1:[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
  }
  foreach item $cut_pins {
    lassign $item mterm x0 y0 x1 y1
    lappend prune_requests --prune "$name;Metal1;$x0,$y0,$x1,$y1;[join $anchors {;}]"
  }
  dict set islands $name $island_pins
}
puts "eco_dac_format: [dict size $eco_nets] ECO nets; kept Metal5 wiring completed by islands: $islands"
set list [open $eco_dir/eco_nets.txt w]
puts $list [join [lsort [dict keys $eco_nets]] "\n"]
close $list

# Write the patched design and cut back the kept wiring
set patched $eco_dir/patched.def
set cuts $eco_dir/cuts.tsv
write_def $eco_dir/edited.def
if {[llength $prune_requests] > 0} {
  puts "eco_dac_format: [exec $python $helper prune --def $eco_dir/edited.def {*}$prune_requests --out $patched \
    --cuts $cuts]"
} else {
  file copy -force $eco_dir/edited.def $patched
  close [open $cuts w]
}

# Hold every other net as special wiring
# The router moves neighbouring wires, even fixed ones, so it runs on a copy
# of the design in which every other net is special and its wires special
# wires that nothing moves. A net that keeps its Metal5 wiring is held too,
# and its island is a net of its own in the copy, with a pin on the free
# side of each cut via.
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $patched
set block [ord::get_db_block]
set island_names [dict create]
set island_list [open $eco_dir/islands.tsv w]
dict for {name pins} $islands {
  set island [odb::dbNet_create $block "eco_island_[dict size $island_names]"]
  $island setSigType SIGNAL
  dict set island_names $name [$island getName]
  puts $island_list "$name\t[$island getName]"
  foreach label $pins {
    set slash [string last / $label]
    set iterm [find_iterm [string range $label 0 [expr {$slash - 1}]] [string range $label [expr {$slash + 1}] end]]
    $iterm disconnect
    $iterm connect $island
  }
}
close $island_list
set source [open $cuts]
set count 0
foreach line [split [string trim [read $source]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] name via_layer x y via free
  set island [$block findNet [dict get $island_names $name]]
  set layer [$tech findLayer $free]
  set half [expr {[$layer getWidth] / 2}]
  set bterm [odb::dbBTerm_create $island "eco_cut_[incr count]"]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  $bpin setPlacementStatus FIRM
  puts [format "eco_dac_format: island %s of %s ends at %s %.3f %.3f on %s" [$island getName] $name $via \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $free]
}
close $source
set held 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || ([dict exists $eco_nets [$net getName]] && ![dict exists $islands [$net getName]])} {
    continue
  }
  if {[string match eco_island_* [$net getName]]} {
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
  incr held
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco_dac_format: the route holds $held nets and routes [expr {[dict size $eco_nets] - [dict size $islands]}]\
  nets and [dict size $islands] islands"

# Route on Metal1 to Metal4
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
global_route -critical_nets_percentage 0
set drc_report $eco_dir/route_drc.rpt
detailed_route -no_timing -output_drc $drc_report -bottom_routing_layer Metal2 -top_routing_layer Metal4
set antennas [check_antennas -report_file $eco_dir/route_antennas.rpt]
puts "eco_dac_format: $antennas antenna violations after routing"
if {$antennas > 0} {
  lappend failures "$antennas antenna violations after routing"
}

# Count the routing violations
# A held landing under a cut via lacks the via's metal until the splice puts
# the via back, so a minimum-area report there alone is expected. The final
# layout is checked again after the splice.
set cut_points {}
set source [open $cuts]
foreach line [split [string trim [read $source]] "\n"] {
  if {$line ne ""} {
    lassign [split $line "\t"] name via_layer x y via free
    lappend cut_points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $source
set source [open $drc_report]
set report [read $source]
close $source
set violations 0
set at_cuts 0
foreach {match kind sources x0 y0 x1 y1} [regexp -all -inline -line \
    {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
  set expected 0
  if {$kind eq "Min Area"} {
    foreach point $cut_points {
      lassign $point px py
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set expected 1
      }
    }
  }
  if {$expected} {
    incr at_cuts
  } else {
    incr violations
  }
}
if {$violations + $at_cuts != [regexp -all -line {^\s*srcs:} $report]} {
  lappend failures "the routing report has entries that were not read"
}
puts "eco_dac_format: $violations routing violations, and $at_cuts at landings under cut vias"
if {$violations > 0} {
  lappend failures "$violations routing violations, see $drc_report"
}

# Release the held nets and write the route
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    $net destroySWires
    $net clearSpecial
  }
}
foreach bterm [$block getBTerms] {
  if {[string match eco_cut_* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_def $eco_dir/routed.def

# Splice the routes into the patched DEF and read it as the design
set spliced $eco_dir/spliced.def
puts "eco_dac_format: [exec $python $helper splice --patched $patched --routed $eco_dir/routed.def \
  --nets $eco_dir/eco_nets.txt --islands $eco_dir/islands.tsv --cuts $cuts --pin-order $eco_dir/port_order.txt \
  --out $spliced]"
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $spliced
set block [ord::get_db_block]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# Check the final layout's rules
set final_drc $eco_dir/final_drc.rpt
detailed_route -check_only -output_drc $final_drc -bottom_routing_layer Metal2 -top_routing_layer Metal4
set source [open $final_drc]
set violations [regexp -all -line {^\s*srcs:} [read $source]]
close $source
puts "eco_dac_format: $violations routing violations on the final layout"
if {$violations > 0} {
  lappend failures "$violations routing violations on the final layout, see $final_drc"
}

# Keep the remaining spares and their ties dont_touch
# The DEF carries no dont_touch, so the spares step's rule is given again:
# every remaining spare but the flops, and every tie net.
set kept_spares 0
dict for {name item} $spares {
  if {[dict exists $used $name]} {
    continue
  }
  set inst [find_inst $name]
  if {[lindex $item 1] ne "flop"} {
    $inst setDoNotTouch 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_low_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  incr kept_spares
}
puts "eco_dac_format: $kept_spares spares remain on the list"

# Check that every input of a remaining spare is still tied
set untied {}
dict for {name item} $spares {
  if {[dict exists $used $name]} {
    continue
  }
  foreach iterm [[find_inst $name] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
      lappend untied "$name/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $untied] > 0} {
  lappend failures "[llength $untied] inputs of remaining spares are not tied, such as [lindex $untied 0]"
}
puts "eco_dac_format: [llength $untied] inputs of remaining spares off their ties"

# Report each span of the fix against its input's antenna length
# A span is the Manhattan distance from the driver to one load, and the
# length is 200 times the input's gate area over a 0.2 um wire, which holds
# where the wire reaches the gate before the driver joins it. The antenna
# check above judges each net by the technology's own rule, which counts the
# driver's diffusion.
set over 0
foreach name [lsort [dict keys $eco_nets]] {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match spare_*_low_* $name]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {![$iterm isInputSignal] || ![$mterm hasDefaultAntennaModel]} {
      continue
    }
    set area [lindex [[$mterm getDefaultAntennaModel] getGateArea] 0 0]
    set limit [expr {200.0 * $area / 0.2}]
    set span [expr {double([distance $driver [$iterm getInst]]) / $dbu}]
    if {$span > $limit} {
      incr over
    }
    puts [format "eco_dac_format: span %s -> %s/%s %.1f um, antenna length %.1f um%s" $name \
      [[$iterm getInst] getName] [$mterm getName] $span $limit [expr {$span > $limit ? ", over" : ""}]]
  }
}
puts "eco_dac_format: $over spans over their input's antenna length"

# Save the layout
write_db $eco_dir/$final.odb
write_def $eco_dir/$final.def
write_verilog $eco_dir/$final.v

# Write the used spares
set table [open $eco_dir/used_spares.tsv w]
puts $table [join {instance master cluster x_um y_um role} "\t"]
dict for {name role} $used {
  lassign [dict get $spares $name] master spare_role cluster x y
  puts $table [join [list $name $master $cluster $x $y $role] "\t"]
}
close $table
# Compare with the base
if {[catch {exec $python $helper compare --base $base_dir/final.def --final $eco_dir/$final.def \
    --nets $eco_dir/eco_nets.txt --rerouted $eco_dir/rerouted_nets.txt --used $eco_dir/used_spares.tsv} result]} {
  lappend failures "the comparison with the base failed"
}
foreach line [split $result "\n"] {
  puts "eco_dac_format: $line"
}

# Write the remaining spare list and the chain file
set list [open $eco_dir/spares.tsv w]
puts $list $header
dict for {name item} $spares {
  if {![dict exists $used $name]} {
    lassign $item master role cluster x y
    puts $list [join [list $name $master $role $cluster $x $y] "\t"]
  }
}
close $list
set target [open $eco_dir/scan_chains.txt w]
puts $target "# Scan chains of pkda after the DAC format ECO, one a line: chain index, then the scan flops from\
  scan_in to scan_out"
puts $target "# Written by flow/eco_dac_format.tcl from release 2.0's list. Lockup latches and buffers are not listed."
set spliced_chains 0
foreach line $chains {
  set flops [lrange $line 1 end]
  foreach {flop found} [list $register $register_hookups $sampler $sampler_hookups] {
    set before [string map {\\ {}} [dict get $found before]]
    set position [lsearch -exact $flops $before]
    if {$position >= 0 && [lindex $flops [expr {$position + 1}]] eq [string map {\\ {}} [dict get $found after]]} {
      set flops [linsert $flops [expr {$position + 1}] $flop]
      incr spliced_chains
    }
  }
  puts $target [join [concat [lindex $line 0] $flops] " "]
}
close $target
if {$spliced_chains != 2} {
  lappend failures "the chain file took $spliced_chains of the 2 new links"
}

# Extract the wires and time both modes on them
# The constraints follow the parasitics, since the port budgets count from
# the register clock pin nearest the mean arrival as they are read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/${final}_nominal.spef
set source [open $eco_dir/${final}_nominal.spef]
set parasitics [read $source]
close $source
file delete $eco_dir/${final}_nominal.spef
foreach corner {slow fast} {
  set target [open $eco_dir/${final}_$corner.spef w]
  puts -nonewline $target [string map [list "*C_UNIT 1 PF" "*C_UNIT $corner_capacitance($corner) PF"] $parasitics]
  close $target
}
read_timing_views {slow fast}
time_modes {slow fast} $eco_dir/$final
set_mode func
foreach scene {func_slow func_fast shift_slow shift_fast} {
  set setup [worst_slack -max -scene $scene]
  set hold [worst_slack -min -scene $scene]
  puts [format "eco_dac_format: %s setup %.3f ns, hold %.3f ns" $scene $setup $hold]
  if {$setup < 0 || $hold < 0} {
    lappend failures "$scene misses timing"
  }
}

# Report the paths through the new logic
foreach {through scene kind} {
  dac_twos func_slow max
  dac_twos_east3 func_slow max
  dac_data_format func_slow max
  dac_data_format func_fast min
  dac_twos_next func_fast min
  dac_twos_read func_slow max
  dac_twos shift_fast min
} {
  puts "eco_dac_format: worst $kind path through $through at $scene"
  report_checks -through [get_nets $through] -path_delay $kind -scene $scene -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
}
report_clock_latency

# Check the electrical limits and antennas of the final layout
foreach scene {func_slow func_fast} {
  foreach kind {-max_slew -max_capacitance -max_fanout} {
    with_output_to_variable report {report_check_types -scenes $scene -violators $kind}
    set count [regexp -all {\(VIOLATED\)} $report]
    if {$count > 0} {
      lappend failures "$count $kind violations at $scene"
    }
  }
}
set antennas [check_antennas]
if {$antennas > 0} {
  lappend failures "$antennas antenna violations on the final layout"
}

# Give the verdict
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "eco_dac_format: FAIL, $failure"
  }
  error "eco_dac_format: [llength $failures] checks failed"
}
puts "eco_dac_format: PASS, [llength [dict keys $used]] spares used, [dict size $eco_nets] nets changed"
