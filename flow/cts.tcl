# Clock trees

source [file dirname [info script]]/design.tcl
open_stage 5_scan_stitch {slow fast}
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

# Build the trees
# The cells' fanout limit of 8 holds at the leaves too.
clock_tree_synthesis -clk_nets [list [$smp_net getName] [$half_net getName] [$quarter_net getName] [$cfg_net getName]] \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 50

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
# SRAMs are left out, as the tree starts them early by their own internal
# clock delay, and so are the dividers, which belong to the clock network.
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

# Delay a tree at its root until its sinks reach the aim
# Each delay cell goes between the root's driver and the tree, the longest
# that still fits the remaining time.
proc delay_tree {clock root_net aim} {
  set added 0
  while {[set gap [expr {$aim - [clock_latency $clock]}]] > 0.05} {
    if {$gap > 0.9} {
      set cell sg13g2_dlygate4sd3_1
    } elseif {$gap > 0.45} {
      set cell sg13g2_dlygate4sd1_1
    } else {
      set cell sg13g2_buf_4
    }
    set driver {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lassign [$driver getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $cell -net [get_nets [$root_net getName]] \
      -buffer_name ${clock}_delay -net_name ${clock}_delayed \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr added
  }
  puts [format "cts: %s latency %.3f ns after %d delay cells" $clock [clock_latency $clock] $added]
}

# Bring each tree to its insertion delay
# clk_cfg aims at 2.7 ns, which the chip balances its blocks against. The three
# synchronous clocks aim at 2.65 ns, inside their window of 2.5 to 2.7 ns, so
# every crossing among them keeps its skew well under 0.5 ns.
foreach clock {clk_smp clk_half clk_q clk_cfg} {
  puts [format "cts: %s latency %.3f ns as built" $clock [clock_latency $clock]]
}
delay_tree clk_smp $smp_net 2.65
delay_tree clk_half $half_net 2.65
delay_tree clk_q $quarter_net 2.65
delay_tree clk_cfg $cfg_net 2.7
report_clock_latency -corner slow

# Time the rest with the derates
read_sdc $func_sdc

# Keep hold margin at the SRAM inputs
# Their address and data inputs need about 0.9 ns of hold at the slow corner.
# Raising the hold uncertainty at their clock pins from 0.05 to 0.12 ns, with
# the repair's margin of 0.03 ns, keeps 0.1 ns in hand there.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
        set_clock_uncertainty -hold 0.12 [sta::db_to_sta_pin $iterm]
      }
    }
  }
}

# Repair setup, then hold
repair_timing -setup
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement
global_connect

report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 6_cts
