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
# clock muxes. All other clk_smp sinks and gates move behind a trunk buffer,
# so that their trees can be delayed without delaying the divider.
set pin_net [[$block findBTerm clk_smp] getNet]
set trunk_loads {}
foreach iterm [$pin_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match sg13g2_*df* [$master getName]] || [string match sg13g2_dl* [$master getName]]
      || [is_clock_gate [$iterm getInst]]} {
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

# Name the head cell of each clock's tree
set head_of(clk_smp) [sta::sta_to_db_inst $trunk]
foreach clock {clk_half clk_q clk_cfg} net [list $half_net $quarter_net $cfg_net] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set head_of($clock) [$iterm getInst]
    }
  }
}

# Feed each coarse gate from beside its clock's head
# The gate's clock pin moves behind a feed buffer beside the head cell, and the
# tree builder buffers the wire from there to the gate. Each gate thus starts
# a tree of its own at the head, which is delayed to the clock's insertion
# delay like the ungated tree, and later trimmed apart from it. The feed
# buffers leave the head's net while the trees are built, or the tree builder
# would hang them on leaves of the ungated tree. They are of the middle size:
# with the largest, the mux of a divided clock drove five of them, and the
# furthest gated registers came about 0.1 ns later.
set gate_trees [dict create]
set tree_nets {}
set load_feeds [dict create]
foreach gate [clock_gates coarse] {
  set clock_iterm [$gate findITerm CLK]
  set clock ""
  foreach name [array names head_of] {
    if {[output_net_of $head_of($name)] eq [$clock_iterm getNet]} {
      set clock $name
    }
  }
  if {$clock eq ""} {
    error "cts: [$gate getName] does not hang on the root net of a clock"
  }
  set tree [gate_tree_name $gate]

  # Feed the gates of clk_smp from the head as unit gates
  # A shared load feed's tree reaches the gates late, and clk_smp's sinks
  # must land within 0.1 ns of 2.7 ns, which a trim can only delay toward.
  set unit_gate [expr {[string match *.u_clock_gate.u_cell [$gate getName]] || $clock eq "clk_smp"}]
  lassign [[expr {$unit_gate ? $head_of($clock) : $gate}] getLocation] x y
  set feed [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [sta::db_to_sta_pin $clock_iterm] \
    -buffer_name ${tree}_feed -net_name ${tree}_feed -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  set feed [sta::sta_to_db_inst $feed]
  if {$unit_gate} {
    [$feed findITerm A] disconnect
  } else {
    dict lappend load_feeds $clock [sta::db_to_sta_pin [$feed findITerm A]]
  }
  dict set gate_trees $tree [dict create clock $clock gate $gate feed $feed unit $unit_gate]
  lappend tree_nets [[output_net_of $feed] getName] [[[$gate findITerm GCLK] getNet] getName]
  lassign [$gate getLocation] gate_x gate_y
  puts [format "cts: %s on %s, gate %s at %.1f %.1f um" $tree $clock [$gate getName] \
    [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]]
}

# Feed the load gates of each clock through one shared buffer
# A load gate drives a few dozen registers at most. With a feed buffer of its
# own beside the head, each one's wire ran across the die, and the clk_q
# load gates' 18 feeds loaded the head with 22 pins and cost about 0.5 mW.
# Their feed buffers stand beside the gates instead, and one shared buffer
# beside the head drives them through a tree of the builder's own.
set shared_feeds {}
dict for {clock pins} $load_feeds {
  lassign [$head_of($clock) getLocation] x y
  set shared [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name ${clock}_load_feed \
    -net_name ${clock}_load_feed -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  set shared [sta::sta_to_db_inst $shared]
  [$shared findITerm A] disconnect
  dict set shared_feeds $clock $shared
  lappend tree_nets [[output_net_of $shared] getName]
  puts "cts: $clock load gates fed through [$shared getName], [llength $pins] gates"
}

# List the nets behind the inferred gates
# The tree builder leaves a gate's net alone unless it is listed.
set inferred_gates [clock_gates inferred]
foreach gate $inferred_gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
puts "cts: [dict size $gate_trees] coarse gates, [llength $inferred_gates] inferred gates"

# Build the trees
# The cells' fanout limit of 8 holds at the leaves too. Without a skew limit
# the tree builder spends skew on data paths, and the clk_half sinks spread
# over 0.28 ns after routing. The limit of 0.1 ns includes the builder's own
# reserve for routing.
# The leaf clusters take eight sinks within 100 um, driven by the smallest
# buffer. Clusters of 50 um held about five sinks behind a buf_4, and the
# leaf drivers drew 1.7 mW of clk_smp's 2.8 mW. The levels above the leaves
# use buf_4 and larger, since a buf_2 there made the gated trees of clk_half
# later by about 0.09 ns.
clock_tree_synthesis -clk_nets [list [$smp_net getName] [$half_net getName] [$quarter_net getName] [$cfg_net getName] \
  [$cfg_test_net getName] {*}$tree_nets] \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 100 -sink_clustering_buffer sg13g2_buf_2 -max_skew 0.1

# Join the feed buffers to their heads
dict for {tree record} $gate_trees {
  if {[dict get $record unit]} {
    [[dict get $record feed] findITerm A] connect [output_net_of $head_of([dict get $record clock])]
  }
}
dict for {clock shared} $shared_feeds {
  [$shared findITerm A] connect [output_net_of $head_of($clock)]
}

# Feed each clock's own tree through a buffer beside its head
# Every tree then hangs on its head through a feed buffer of its own, and the
# delay cells of each tree go behind its feed buffer. A change in one tree's
# root chain then leaves the load on the shared head, and the other trees of
# the clock, as they are. With the chains on the head itself, the trim step's
# changes to one tree moved the others by up to 0.09 ns and did not settle.
foreach clock {clk_smp clk_half clk_q clk_cfg} {
  set feeds [concat [lmap record [dict values $gate_trees] {dict get $record feed}] [dict values $shared_feeds]]
  set loads {}
  foreach iterm [[output_net_of $head_of($clock)] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $feeds} {
      lappend loads [sta::db_to_sta_pin $iterm]
    }
  }
  lassign [$head_of($clock) getLocation] x y
  set feed [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -buffer_name ${clock}_feed -net_name ${clock}_feed \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  set feed_of($clock) [sta::sta_to_db_inst $feed]
}
dict for {tree record} $gate_trees {
  set feed_of($tree) [dict get $record feed]
}

# Split the gates' nets that are left over the fanout limit
# The tree builder can leave a net of ten sinks or fewer without a tree.
foreach gate [clock_gates] {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  foreach group [location_groups $loads 8] {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap iterm $group {sta::db_to_sta_pin $iterm}] \
      -buffer_name clkbuf_split -net_name clknet_split \
      -location [list [expr {$sum_x / [llength $group] / double($dbu)}] [expr {$sum_y / [llength $group] / double($dbu)}]]
  }
  puts "cts: [$gate getName] drives [llength $loads] sinks, split into groups of 8"
}

# Time the trees as built, without the derate for on-chip variation
# The insertion delay targets are nominal figures at the slow corner.
set ::clock_tree_built 1
read_sdc $func_sdc
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
estimate_parasitics -placement

# List the register clock pins of each clock and tree
# SRAMs are left out and balanced on their own below, and so are the
# dividers, which belong to the clock network. A register behind a coarse
# gate belongs to the gate's tree, and every other one to its clock's own
# tree, which bears the clock's name.
set clock_of [register_clocks]
set unscanned [unscanned_registers $clock_of]
set tree_of [dict create]
dict for {tree record} $gate_trees {
  foreach iterm [sinks_behind [[[dict get $record gate] findITerm GCLK] getNet]] {
    dict set tree_of [$iterm getInst] $tree
  }
}
dict for {inst clock} $clock_of {
  if {![[$inst getMaster] isBlock] && $inst ni $unscanned} {
    set tree [expr {[dict exists $tree_of $inst] ? [dict get $tree_of $inst] : $clock}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
        lappend clock_pins($clock) [sta::db_to_sta_pin $iterm]
        lappend tree_pins($tree) [sta::db_to_sta_pin $iterm]
      }
    }
  }
}

# Average the arrival at a list of pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Average the arrival at a clock's or a tree's register pins
proc clock_latency {clock} {
  global clock_pins
  return [mean_arrival $clock_pins($clock)]
}
proc tree_latency {tree} {
  global tree_pins
  return [mean_arrival $tree_pins($tree)]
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

# Delay a tree at its feed buffer until its registers reach the aim
# Each delay cell goes between the feed buffer and the cells that it drove.
# Of the delay cells and buffers, the one that brings the tree nearest the
# aim, and no more than 0.03 ns past it, stays. Where none does, the tree
# stays short.
proc delay_tree {tree feed aim} {
  set entry {}
  foreach iterm [[output_net_of $feed] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend entry $iterm
    }
  }
  set added 0
  while {$aim - [tree_latency $tree] > 0.03} {
    lassign [$feed getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cell [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap iterm $entry {sta::db_to_sta_pin $iterm}] \
      -buffer_name ${tree}_delay -net_name ${tree}_delayed \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    set fitting {}
    foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_16 sg13g2_buf_8 \
      sg13g2_buf_4 sg13g2_buf_2} {
      replace_cell $cell $master
      set latency [tree_latency $tree]
      if {$latency <= $aim + 0.03 && ($fitting eq "" || $latency > [lindex $fitting 1])} {
        set fitting [list $master $latency]
      }
    }
    if {$fitting eq ""} {
      remove_buffers [list $cell]
      break
    }
    replace_cell $cell [lindex $fitting 0]
    set entry [list [[sta::sta_to_db_inst $cell] findITerm A]]
    incr added
  }
  puts [format "cts: %s latency %.3f ns after %d delay cells" $tree [tree_latency $tree] $added]
}

# Lift an inferred gate up its tree until its registers land with the rest
# An inferred gate hangs on a leaf net, so its registers come a gate delay
# and a level of its own net after their neighbours. Its clock pin moves one
# level up at a time, to the input net of the tree buffer that drives it,
# while its registers come late against the mean of the tree's other
# registers and that net stays within the fanout limit. Where they then come
# early, a delay cell before the gate's clock pin brings them nearest the
# mean. A tree buffer left without loads goes.
proc lift_gate {gate} {
  global tree_of clock_of tree_pins
  set gate_pins {}
  set tree ""
  foreach iterm [sinks_behind [[$gate findITerm GCLK] getNet]] {
    set inst [$iterm getInst]
    if {[dict exists $clock_of $inst] && [[$iterm getMTerm] getName] in {CLK GATE_N}} {
      lappend gate_pins [sta::db_to_sta_pin $iterm]
      set tree [expr {[dict exists $tree_of $inst] ? [dict get $tree_of $inst] : [dict get $clock_of $inst]}]
    }
  }
  if {[llength $gate_pins] == 0 || ![info exists tree_pins($tree)]} {
    puts "cts: [$gate getName] drives no register of a tree"
    return
  }
  set names [dict create]
  foreach pin $gate_pins {
    dict set names [get_full_name $pin] 1
  }
  set others {}
  foreach pin $tree_pins($tree) {
    if {![dict exists $names [get_full_name $pin]]} {
      lappend others $pin
    }
  }
  set reference [mean_arrival $others]
  set gap [expr {[mean_arrival $gate_pins] - $reference}]
  set first_gap $gap
  set clock_iterm [$gate findITerm CLK]

  # Move up while the registers come late
  set left {}
  while {$gap > 0} {
    set net [$clock_iterm getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^clkbuf_} [$driver getName]]} {
      break
    }
    set parent [[$driver findITerm A] getNet]
    set loads 0
    foreach iterm [$parent getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= 8} {
      break
    }
    $clock_iterm disconnect
    $clock_iterm connect $parent
    lappend left $net
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $gate_pins] - $reference}]
  }

  # Remove the tree buffers that drive nothing now
  foreach net [lreverse $left] {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        set driver [$iterm getInst]
      }
    }
    if {$loads == 0 && $driver ne "NULL"} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }

  # Delay the gate where its registers come early
  set delay ""
  if {$gap < -0.02} {
    lassign [$gate getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cell [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [sta::db_to_sta_pin $clock_iterm] \
      -buffer_name clock_gate_delay -net_name clock_gate_delayed \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    set best [list none $gap]
    foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 \
      sg13g2_dlygate4sd3_1} {
      replace_cell $cell $master
      estimate_parasitics -placement
      set trial [expr {[mean_arrival $gate_pins] - $reference}]
      if {abs($trial) < abs([lindex $best 1])} {
        set best [list $master $trial]
      }
    }
    if {[lindex $best 0] eq "none"} {
      remove_buffers [list $cell]
    } else {
      replace_cell $cell [lindex $best 0]
      set delay ", delayed by [lindex $best 0]"
    }
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $gate_pins] - $reference}]
  }
  puts [format "cts: %s in %s, %d registers %.3f ns after the others as built, %.3f ns after %d levels up%s" \
    [$gate getName] $tree [llength $gate_pins] $first_gap $gap [llength $left] $delay]
}

# Delay the earlier input of a clock mux until both arrive together
# The clock wrappers put the functional clock on A0 and the clk_smp pin on A1.
# Each delay cell goes before the earlier input, in the master that brings the
# two nearest. A divided clock's own input is not delayed, since that would add
# to the insertion delay of every tree behind its mux in functional mode.
proc balance_mux {mux delay_func} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$mux getLocation] x y
  set name [$mux getName]
  set func_pin [sta::db_to_sta_pin [$mux findITerm A0]]
  set test_pin [sta::db_to_sta_pin [$mux findITerm A1]]
  set added 0
  while {1} {
    set gap [expr {[get_property $func_pin arrival_max_rise] - [get_property $test_pin arrival_max_rise]}]
    if {$gap <= 0.05 && ($gap >= -0.05 || !$delay_func)} {
      break
    }
    set cell [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [expr {$gap > 0 ? $test_pin : $func_pin}] \
      -buffer_name ${name}_balance -net_name ${name}_balanced \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    set best {}
    foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 \
      sg13g2_buf_4 sg13g2_buf_8} {
      replace_cell $cell $master
      set trial [expr {[get_property $func_pin arrival_max_rise] - [get_property $test_pin arrival_max_rise]}]
      if {$best eq "" || abs($trial) < abs([lindex $best 1])} {
        set best [list $master $trial]
      }
    }
    if {abs([lindex $best 1]) >= abs($gap)} {
      remove_buffers [list $cell]
      break
    }
    replace_cell $cell [lindex $best 0]
    incr added
  }
  puts [format "cts: %s inputs at %.3f and %.3f ns after %d delay cells" $name \
    [get_property $func_pin arrival_max_rise] [get_property $test_pin arrival_max_rise] $added]
}

# Balance the inputs of each clock mux
# In shift mode test_mode switches the clk_half, clk_q and clk_cfg trees to
# the clk_smp pin. With both inputs of every mux arriving together, each tree
# has the same insertion delay in both modes, and shift paths between trees
# need no hold cells. The divided clocks' test inputs wait for the divider,
# and the clk_cfg pin waits for the long wire from the clk_smp pin. Where a
# divided clock's test input comes the later, its trees come that much later
# in shift mode only, and hold repair covers the shift paths.
foreach net [list $half_net $quarter_net $cfg_net] delay_func {0 0 1} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      balance_mux [$iterm getInst] $delay_func
    }
  }
}

# Lift the inferred gates
foreach gate $inferred_gates {
  lift_gate $gate
}

# Bring each tree near its insertion delay
# The trees aim 0.1 ns under the 2.7 ns target on placement estimates. Routing
# moves them by up to 0.08 ns either way, and the trim step on the routed
# wires can add delay in fine steps but take out little of it. Each coarse
# gate's tree aims at the same figure as its clock.
set aim 2.6
set trees {}
foreach clock {clk_smp clk_half clk_q clk_cfg} {
  lappend trees [list $clock $clock]
  dict for {tree record} $gate_trees {
    if {[dict get $record clock] eq $clock} {
      lappend trees [list $tree $clock]
    }
  }
}
foreach entry $trees {
  lassign $entry tree clock
  puts [format "cts: %-9s %-24s %5d registers, latency %.3f ns as built" $clock $tree \
    [llength $tree_pins($tree)] [tree_latency $tree]]
}
foreach entry $trees {
  lassign $entry tree clock
  delay_tree $tree $feed_of($tree) $aim
}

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

# Report each tree
foreach entry $trees {
  lassign $entry tree clock
  set arrivals [lmap pin $tree_pins($tree) {get_property $pin arrival_max_rise}]
  puts [format "cts: tree %-9s %-24s %5d registers, min %.3f mean %.3f max %.3f ns" $clock $tree \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tree_latency $tree] [tcl::mathfunc::max {*}$arrivals]]
}

# Time every mode with the derates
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
report_gating_checks cts [lmap mode [timed_modes] {string cat $mode _slow}]

save_stage 6_cts
