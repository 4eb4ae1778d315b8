# Clock trees

source [file dirname [info script]]/design.tcl
open_stage 5_scan_stitch slow
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

# Find the net that a pin drives
proc net_of_pin {pin} {
  return [[sta::sta_to_db_pin [get_pins $pin]] getNet]
}

# Find the net behind the one cell that a clock port feeds
proc net_behind_port {port} {
  set loads [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]
  foreach iterm [[[lindex $loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# Find the roots of the divided clocks and of clk_cfg
set half_net [net_of_pin [get_property [get_clocks clk_half] sources]]
set quarter_net [net_of_pin [get_property [get_clocks clk_q] sources]]
set cfg_net [net_behind_port clk_cfg]

# Split the clk_smp pin into the early branch and the trunk
# The pin keeps the divider's own clock buffer and the test inputs of the
# clock muxes. All other clk_smp sinks move behind a trunk buffer, so that
# their tree can be delayed without delaying the divider.
set pin_net [[$block findBTerm clk_smp] getNet]
set trunk_loads {}
foreach iterm [$pin_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match sg13g2_*df* [$master getName]] || [string match sg13g2_dl* [$master getName]]} {
    lappend trunk_loads [sta::db_to_sta_pin $iterm]
  }
}
lassign [[[$block findBTerm clk_smp] getBBox] ll] pin_x pin_y
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $trunk_loads -buffer_name clk_smp_trunk \
  -net_name clk_smp_tree -location [list [expr {$pin_x / double($dbu) + 20}] [expr {$pin_y / double($dbu)}]]]
set smp_net [[[sta::sta_to_db_inst $trunk] findITerm X] getNet]
puts "cts: clk_smp trunk drives [llength $trunk_loads] sinks"

# Drive the clk_cfg mux's test input from beside the clk_smp pin
# The mux stands beside the clk_cfg pin, across the die. Unbuffered, the long
# wire would load the pin and delay the divider's clock by 0.3 ns. The tree
# builder buffers the wire beyond this first buffer.
foreach iterm [$cfg_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set cfg_mux [$iterm getInst]
  }
}
foreach iterm [$pin_net getITerms] {
  if {[$iterm getInst] eq $cfg_mux} {
    set test_buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [sta::db_to_sta_pin $iterm] \
      -buffer_name clk_cfg_test -net_name clk_cfg_test \
      -location [list [expr {$pin_x / double($dbu) + 10}] [expr {$pin_y / double($dbu)}]]]
  }
}
set cfg_test_net [[[sta::sta_to_db_inst $test_buffer] findITerm X] getNet]

# Build the trees
# The cells' fanout limit of 8 holds at the leaves too. Without a skew limit
# the tree builder spends skew on data paths, and the clk_half sinks spread
# over 0.28 ns after routing. The limit of 0.1 ns includes the builder's own
# reserve for routing.
clock_tree_synthesis -clk_nets [list [$smp_net getName] [$half_net getName] [$quarter_net getName] [$cfg_net getName] \
  [$cfg_test_net getName]] \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 50 -max_skew 0.1

# Time the trees as built, without the derate for on-chip variation
# The insertion delay targets are nominal figures at the slow corner.
set ::clock_tree_built 1
read_sdc $func_sdc
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
estimate_parasitics -placement

# List the register clock pins of each clock
# SRAMs are left out and balanced on their own below, and so are the
# dividers, which belong to the clock network.
set clock_of [register_clocks]
set unscanned [unscanned_registers $clock_of]
dict for {inst clock} $clock_of {
  if {![[$inst getMaster] isBlock] && $inst ni $unscanned} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
        lappend clock_pins($clock) [sta::db_to_sta_pin $iterm]
      }
    }
  }
}

# Average the arrival at a clock's register pins
proc clock_latency {clock} {
  global clock_pins
  set sum 0.0
  foreach pin $clock_pins($clock) {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $clock_pins($clock)]}]
}

# Pick the delay cell for a gap in ns, the longest that fits it
proc delay_cell {gap} {
  if {$gap > 0.9} {
    return sg13g2_dlygate4sd3_1
  } elseif {$gap > 0.45} {
    return sg13g2_dlygate4sd1_1
  }
  return sg13g2_buf_4
}

# Delay a tree at its root until its sinks reach the aim
# Each delay cell goes between the root's driver and the tree. Of the delay
# cells and buffers, the one that brings the tree nearest the aim, and no
# more than 0.03 ns past it, stays. Where none does, the tree stays short.
proc delay_tree {clock root_net aim} {
  set added 0
  while {$aim - [clock_latency $clock] > 0.03} {
    set driver {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lassign [$driver getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cell [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$root_net getName]] \
      -buffer_name ${clock}_delay -net_name ${clock}_delayed \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    set fitting {}
    foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_16 sg13g2_buf_8 \
      sg13g2_buf_4 sg13g2_buf_2} {
      replace_cell $cell $master
      set latency [clock_latency $clock]
      if {$latency <= $aim + 0.03 && ($fitting eq "" || $latency > [lindex $fitting 1])} {
        set fitting [list $master $latency]
      }
    }
    if {$fitting eq ""} {
      remove_buffers [list $cell]
      break
    }
    replace_cell $cell [lindex $fitting 0]
    incr added
  }
  puts [format "cts: %s latency %.3f ns after %d delay cells" $clock [clock_latency $clock] $added]
}

# Delay the earlier input of a clock mux until both arrive together
# The clock wrappers put the functional clock on A0 and the clk_smp pin on A1.
proc balance_mux {mux} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$mux getLocation] x y
  set name [$mux getName]
  set added 0
  while {1} {
    set func_pin [sta::db_to_sta_pin [$mux findITerm A0]]
    set test_pin [sta::db_to_sta_pin [$mux findITerm A1]]
    set func_arrival [get_property $func_pin arrival_max_rise]
    set test_arrival [get_property $test_pin arrival_max_rise]
    set gap [expr {$func_arrival - $test_arrival}]
    if {abs($gap) <= 0.05} {
      break
    }
    insert_buffer -buffer_cell [delay_cell [expr {abs($gap)}]] -load_pins [expr {$gap > 0 ? $test_pin : $func_pin}] \
      -buffer_name ${name}_balance -net_name ${name}_balanced \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr added
  }
  puts [format "cts: %s inputs at %.3f and %.3f ns after %d delay cells" $name $func_arrival $test_arrival $added]
}

# Balance the inputs of each clock mux
# In shift mode test_mode switches the clk_half, clk_q and clk_cfg trees to
# the clk_smp pin. With both inputs of every mux arriving together, each tree
# has the same insertion delay in both modes, and shift paths between trees
# need no hold cells. The divided clocks' test inputs wait for the divider,
# and the clk_cfg pin waits for the long wire from the clk_smp pin.
foreach net [list $half_net $quarter_net $cfg_net] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      balance_mux [$iterm getInst]
    }
  }
}

# Bring each tree near its insertion delay
# The trees aim 0.1 ns under the 2.7 ns target on placement estimates. Routing
# moves them by up to 0.08 ns either way, and the trim step on the routed
# wires can add delay in fine steps but take out little of it.
set aim 2.6
foreach clock {clk_smp clk_half clk_q clk_cfg} {
  puts [format "cts: %s latency %.3f ns as built" $clock [clock_latency $clock]]
}
delay_tree clk_smp $smp_net $aim
delay_tree clk_half $half_net $aim
delay_tree clk_q $quarter_net $aim
delay_tree clk_cfg $cfg_net $aim

# Clock the SRAMs with the registers
# The tree taps the SRAM clock pins a few levels up, up to 0.6 ns before the
# registers of their clock, which breaks the skew limit within a domain. Delay
# cells before each SRAM clock pin bring it to its clock's mean, and hold
# repair then pads the SRAM inputs.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set box [$iterm getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set added 0
    while {[set gap [expr {[clock_latency $clock] - [get_property $pin arrival_max_rise]}]] > 0.08} {
      insert_buffer -buffer_cell [delay_cell $gap] -load_pins $pin -buffer_name ${clock}_sram_delay \
        -net_name ${clock}_sram_delayed -location $location
      incr added
    }
    puts [format "cts: %s at %.3f ns after %d delay cells" [get_full_name $pin] [get_property $pin arrival_max_rise] $added]
  }
}
report_clock_latency

# Time both modes with the derates
time_modes slow

# Repair setup, then hold
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 6_cts
