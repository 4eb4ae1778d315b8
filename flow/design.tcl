# Design files and corners

set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build_dir $::env(BUILD_DIR)
set func_sdc $::env(FUNC_SDC)
set shift_sdc $::env(SHIFT_SDC)
set_thread_count $::env(THREADS)

# SRAM masters that the memory wrappers instantiate
set sram_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

# Liberty file names of each corner
set corner_stdcell(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set corner_stdcell(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set corner_sram(slow) slow_1p08V_125C
set corner_sram(fast) fast_1p32V_m55C

# Read the cells and SRAMs of the given corners
proc read_timing_views {corners} {
  global corner_stdcell corner_sram sram_dir sram_masters
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_option {}
    if {[llength $corners] > 1} {
      set corner_option [list -corner $corner]
    }
    read_liberty {*}$corner_option $corner_stdcell($corner)
    foreach master $sram_masters {
      read_liberty {*}$corner_option $sram_dir/lib/${master}_$corner_sram($corner).lib
    }
  }
}

# List the Liberty files of one corner
proc corner_libraries {corner} {
  global corner_stdcell corner_sram sram_dir sram_masters
  set libraries [list $corner_stdcell($corner)]
  foreach master $sram_masters {
    lappend libraries $sram_dir/lib/${master}_$corner_sram($corner).lib
  }
  return $libraries
}

# Functional grades
# The layout is built for the clock grade in SMP_PERIOD, which the single-mode
# steps read through the functional constraints. Where that grade is faster
# than the specification's 115.2 MHz, the repairs time it as a mode of its own
# (func_144 at 6.944 ns) beside func at 8.68 ns, since the port budgets and
# the bounded reset and register port paths give other hold figures at each
# period.
set base_period 8.68
if {[info exists ::env(SMP_PERIOD)] && $::env(SMP_PERIOD) ne ""} {
  set build_period $::env(SMP_PERIOD)
} else {
  set build_period $base_period
}
set func_periods [dict create func $base_period]
if {$build_period != $base_period} {
  dict set func_periods func_[expr {round(1000.0 / $build_period)}] $build_period
}

# List the modes that the repairs time, functional ones first
proc timed_modes {} {
  global func_periods
  return [concat [dict keys $func_periods] shift]
}

# Read a mode's constraints into the current mode
# A functional mode reads the functional constraints at its own period.
proc read_mode_sdc {mode} {
  global func_sdc shift_sdc func_periods build_period
  if {$mode eq "shift"} {
    read_sdc $shift_sdc
    return
  }
  set ::env(SMP_PERIOD) [dict get $func_periods $mode]
  read_sdc $func_sdc
  set ::env(SMP_PERIOD) $build_period
}

# Time every mode at the given corners, with a margin for hold repair
# Each mode reads its own constraints and has a scene for each corner, so
# repairs see the shift paths as well as the functional ones. The SRAM inputs
# need about 0.9 ns of hold at the slow corner, so their clock pins get more
# hold uncertainty than the constraints' 0.05 ns: with the repair's margin
# they keep 0.1 ns in hand. Where extracted parasitics are given (the path of
# their files up to the corner's name), each scene reads them before its
# mode's constraints, since the port budgets count from the register clock
# pin that is nearest the mean arrival as the constraints are read.
set hold_margin 0.08
set sram_hold_margin 0.1
proc time_modes {corners {parasitics {}}} {
  global func_sdc shift_sdc hold_margin sram_hold_margin
  foreach mode [timed_modes] {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
      if {$parasitics ne ""} {
        read_spef -corner ${mode}_$corner ${parasitics}_$corner.spef
      }
    }
    read_mode_sdc $mode
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
            set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin - $hold_margin}] [sta::db_to_sta_pin $iterm]
          }
        }
      }
    }
  }
  set_mode func
  set_wire_values $corners
}

# Capacitance of each corner against the extraction rules
# The kit's extraction rules are nominal. Sign-off takes the spread of the
# kit's other rule sets, 12% more capacitance at the slow corner and 12% less
# at the fast one, and the flow's estimates and extracted wires do the same.
array set corner_capacitance {slow 1.12 fast 0.88}

# Name the corner of a scene
# Scenes of a mode end in their corner's name. A session with one corner has
# a single scene, named default until the modes are defined.
proc scene_corner {scene corners} {
  set corner [lindex [split $scene _] end]
  if {$corner ni $corners} {
    set corner [lindex $corners 0]
  }
  return $corner
}

# Set the wire values of each scene for its corner
# These are the platform's values with the corner's capacitance. A new scene
# takes the values of the first one, so this runs again once the modes have
# their scenes.
proc set_wire_values {corners} {
  global platform_dir corner_capacitance
  set source [open $platform_dir/setRC.tcl]
  set commands [split [read $source] "\n"]
  close $source
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set corner [scene_corner $name $corners]
    foreach command $commands {
      if {![regexp {^\s*set_(layer|wire)_rc\s} $command]} {
        continue
      }
      set words [string trim $command]
      set index [lsearch -exact $words -capacitance]
      if {$index >= 0} {
        incr index
        lset words $index [expr {[lindex $words $index] * $corner_capacitance($corner)}]
      }
      {*}$words -corner $name
    }
  }
}

# Extract the routed wires and write the parasitics of each corner
# The extraction gives the rules' nominal capacitance. Each corner's file
# scales it by its capacitance unit, as sign-off does, and each scene reads
# the file of its corner.
proc extract_corners {name corners} {
  global build_dir platform_dir corner_capacitance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set nominal $build_dir/${name}_nominal.spef
  write_spef $nominal
  set source [open $nominal]
  set parasitics [read $source]
  close $source
  file delete $nominal
  set unit "*C_UNIT 1 PF"
  set start [string first $unit $parasitics]
  if {$start < 0} {
    error "extract_corners: $nominal has no line '$unit'"
  }
  set end [expr {$start + [string length $unit] - 1}]
  foreach corner $corners {
    set target [open $build_dir/${name}_$corner.spef w]
    puts -nonewline $target [string replace $parasitics $start $end "*C_UNIT $corner_capacitance($corner) PF"]
    close $target
  }
  foreach scene [get_scenes] {
    set scene_name [get_name $scene]
    read_spef -corner $scene_name $build_dir/${name}_[scene_corner $scene_name $corners].spef
  }
}

# Read a saved stage with its timing views and wire values
proc open_stage {name corners} {
  global build_dir func_sdc
  read_db $build_dir/$name.odb
  read_timing_views $corners
  read_sdc $func_sdc
  set_wire_values $corners
}

# Save a stage, with a DEF for pictures and checks
proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# Name the clock of each register by query
proc register_clocks {} {
  set clock_of [dict create]
  foreach clock {clk_cfg clk_q clk_half clk_smp} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {![dict exists $clock_of $inst]} {
        dict set clock_of $inst $clock
      }
    }
  }
  return $clock_of
}

# Tell whether an instance is a clock gate
proc is_clock_gate {inst} {
  return [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
}

# Find the clock gates, all of them or one kind
# Every gate is the kit's integrated clock gate with a test enable. The cell
# of a gate wrapper, named u_cell, drives a subtree of its own, which the tree
# step feeds from its clock's head. The RTL's load gates are such gates too:
# as leaves of their clock's tree their registers came up to 0.37 ns late,
# since the nets above them were full. The gates that synthesis infers are
# leaves of their clock's tree.
proc clock_gates {{kind all}} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_gate $inst]} {
      continue
    }
    set coarse [string match *.u_cell [$inst getName]]
    if {$kind eq "all" || ($kind eq "coarse") == $coarse} {
      lappend gates $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
}

# Name a coarse gate's subtree after its unit
# u_correlator.u_lag_mac.u_clock_gate.u_cell gives correlator_lag_mac.
proc gate_tree_name {gate} {
  set name [regsub {(\.u_clock_gate)?\.u_cell$} [$gate getName] {}]
  set name [regsub -all {(^|\.)u_} $name {\1}]
  return [regsub -all {[^A-Za-z0-9]+} $name _]
}

# Find the net that an instance's output drives
proc output_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# List the clock sinks that a net reaches
# Register, latch and SRAM clock pins are sinks. The walk passes buffers,
# inverters and delay cells at their input and clock gates at their clock
# input.
proc sinks_behind {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend sinks $iterm
    } elseif {[is_clock_gate $inst]} {
      if {$pin eq "CLK"} {
        lappend sinks {*}[sinks_behind [[$inst findITerm GCLK] getNet]]
      }
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
      lappend sinks {*}[sinks_behind [output_net_of $inst]]
    } elseif {$pin in {CLK GATE_N}} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Split pins into groups by location
# Each split cuts the longer side of the group's bounding box where the count
# on one side is a multiple of the size, so every group but one is full.
proc location_groups {iterms size} {
  set count [llength $iterms]
  if {$count <= $size} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach iterm $iterms x $xs y $ys {
    lappend keyed [list [expr {$wide ? $x : $y}] $iterm]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {(($groups + 1) / 2) * $size}]
  return [concat [location_groups [lrange $sorted 0 $first-1] $size] \
    [location_groups [lrange $sorted $first end] $size]]
}

# Find the cell that drives an instance's pin
proc driver_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  foreach iterm [[$iterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Find the registers that a register's output drives, if it drives only data inputs
proc data_loads_of {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] ne "D"} {
        return {}
      }
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# Find the cell that drives an instance's pin, past buffers and inverters
proc logic_driver_of {inst pin} {
  set driver [driver_of $inst $pin]
  while {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
    set driver [driver_of $driver A]
  }
  return $driver
}

# Find the synchronizer stages and the clock dividers
# Synthesis keeps the registers' names, so every stage of a synchronizer
# wrapper is found by its name. A first stage is also found by its place: it
# takes its data from a tie cell (reset synchronizers) or from a register on
# the asynchronous clock, past any inverter, and drives nothing but the data
# inputs of second stages on its own clock. Registers behind a generated
# clock's source are the dividers.
proc unscanned_registers {clock_of} {
  set block [ord::get_db_block]
  set named_stages {}
  set first_stages {}
  set second_stages {}
  dict for {inst clock} $clock_of {
    if {[regexp {_sync\.(first|second)_stage} [$inst getName]]} {
      lappend named_stages $inst
      continue
    }
    set driver [logic_driver_of $inst D]
    if {$driver eq "NULL"} {
      continue
    }
    set from_tie [string match sg13g2_tiehi* [[$driver getMaster] getName]]
    set from_other_side 0
    if {[dict exists $clock_of $driver]} {
      set from_other_side [expr {($clock eq "clk_cfg") != ([dict get $clock_of $driver] eq "clk_cfg")}]
    }
    if {!$from_tie && !$from_other_side} {
      continue
    }
    set next_stages [data_loads_of $inst]
    set same_clock [expr {[llength $next_stages] > 0}]
    foreach next $next_stages {
      if {![dict exists $clock_of $next] || [dict get $clock_of $next] ne $clock} {
        set same_clock 0
      }
    }
    if {$same_clock} {
      lappend first_stages $inst
      lappend second_stages {*}$next_stages
    }
  }
  set unscanned [concat $named_stages $first_stages $second_stages]
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      foreach cell [get_fanin -to [get_property $clock sources] -flat -only_cells -startpoints_only] {
        set inst [sta::sta_to_db_inst $cell]
        if {[dict exists $clock_of $inst]} {
          lappend unscanned $inst
        }
      }
    }
  }
  return [lsort -unique $unscanned]
}

# Report the worst enable check of each clock's gates in each scene
# A gate's setup and hold checks at its enable pin are the clock-gating
# checks. Each gate is counted under the clock that reaches its clock pin in
# the current mode, the functional one where the caller leaves it, and an
# enable that no path reaches is reported as untimed.
proc report_gating_checks {prefix scenes} {
  set gates [clock_gates]
  if {[llength $gates] == 0} {
    puts "$prefix: no clock gates"
    return
  }
  set pins_of [dict create]
  foreach gate $gates {
    set clocks [get_property [sta::db_to_sta_pin [$gate findITerm CLK]] clocks]
    set clock [expr {[llength $clocks] == 1 ? [get_name [lindex $clocks 0]] : "unclocked"}]
    dict lappend pins_of $clock [sta::db_to_sta_pin [$gate findITerm GATE]]
  }
  puts [format "%s: gating %-10s %-9s %5s %8s %8s" $prefix scene clock gates setup hold]
  foreach scene $scenes {
    dict for {clock pins} $pins_of {
      set slacks {}
      foreach min_max {max min} {
        set ends [find_timing_paths -to $pins -path_delay $min_max -scenes $scene -group_path_count 1 \
          -endpoint_path_count 1]
        lappend slacks [expr {[llength $ends] == 0 ? "untimed" : [format %.3f [expr {[[lindex $ends 0] slack] * 1e9}]]}]
      }
      puts [format "%s: gating %-10s %-9s %5d %8s %8s" $prefix $scene $clock [llength $pins] {*}$slacks]
    }
  }
}
