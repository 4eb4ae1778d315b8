# Hand-off views in the timer

# Tolerance in ns
# The model lumps each port's wire into one pin load, which a driving cell at
# the port charges unlike the netlist's wire, and the clock report reads
# sign-off's own extraction rather than the finishing step's that the views
# carry. Each moves some figures by up to 0.03 ns, so 0.05 ns is allowed.
set tolerance 0.05
set paths_per_search 20000

set session $::env(VIEW_SESSION)
set top $::env(TOP)
set corner $::env(CORNER)
set misses 0
set latency_free_bounds {}

proc miss {text} {
  global misses
  incr misses
  puts "views_check: MISS $text"
}

proc note {text} {
  puts "views_check: $text"
}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Run a read and report each warning that it prints
proc read_quietly {label script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} problem]
  set text [sta::redirect_string_end]
  if {$failed} {
    miss "$label: $problem"
  }
  foreach line [split [string trimright $text "\n"] "\n"] {
    if {[regexp {^\s*(Warning|Error|\[WARNING|\[ERROR)} $line]} {
      miss "$label: [string trim $line]"
    } elseif {[string trim $line] ne ""} {
      puts $line
    }
  }
}

# Read the cell libraries, the netlist and the parasitics
proc read_netlist {} {
  global top
  foreach library $::env(LIB) {
    read_quietly "library [file tail $library]" [list read_liberty $library]
  }
  read_quietly "netlist [file tail $::env(NETLIST)]" [list read_verilog $::env(NETLIST)]
  read_quietly "netlist [file tail $::env(NETLIST)]" [list link_design $top]
  read_quietly "parasitics [file tail $::env(SPEF)]" [list read_spef $::env(SPEF)]
}

# Evaluate constraints with only the commands of SDC
# The file runs in an interpreter that knows no Tcl beyond list, so a
# variable, a sourced file or a procedure of the flow stops it. Each object
# query goes to the handler of the session.
set sdc_commands {
  current_design set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis
  set_disable_timing set_load set_driving_cell set_drive set_input_transition set_timing_derate
  set_max_transition set_max_capacitance set_max_fanout set_ideal_network group_path
}
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks}
proc evaluate_sdc {file command_handler query_handler} {
  global sdc_commands sdc_queries
  set source [open $file]
  set text [read $source]
  close $source
  set child [interp create -safe]
  foreach command [interp eval $child {info commands}] {
    if {$command ne "list"} {
      interp hide $child $command
    }
  }
  foreach command $sdc_commands {
    interp alias $child $command {} $command_handler $command
  }
  foreach query $sdc_queries {
    interp alias $child $query {} $query_handler $query
  }
  interp alias $child unknown {} $command_handler unknown
  if {[catch {interp eval $child $text} problem]} {
    miss "[file tail $file]: cannot be read as plain SDC: $problem"
  }
  interp delete $child
}

# Name the clock ports behind a clock
# A generated clock leads back through the registers at its source to the
# clocks on their clock pins.
proc clock_ports {clock {seen {}}} {
  set name [get_name $clock]
  if {$name in $seen} {
    return {}
  }
  lappend seen $name
  set ports {}
  if {![get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      if {[get_ports -quiet [get_full_name $source]] ne ""} {
        lappend ports [get_full_name $source]
      }
    }
    return $ports
  }
  foreach start [get_fanin -to [get_property $clock sources] -flat -startpoints_only] {
    set start_name [get_full_name $start]
    if {[get_ports -quiet $start_name] eq ""} {
      foreach other [get_property $start clocks] {
        lappend ports {*}[clock_ports $other $seen]
      }
      continue
    }
    foreach other [all_clocks] {
      if {![get_property $other is_generated]
          && $start_name in [lmap source [get_property $other sources] {get_full_name $source}]} {
        lappend ports $start_name
      }
    }
  }
  return [lsort -unique $ports]
}

# Latency of the rising source edge at a clock pin
# The smaller of the two arrivals belongs to the rising source edge, since
# every latency is below half a period.
proc latency {pin min_max} {
  set rise [get_property $pin arrival_${min_max}_rise]
  set fall [get_property $pin arrival_${min_max}_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    return ""
  }
  return [expr {min($rise, $fall)}]
}

# Find the timing paths of one search, all of them
proc all_paths {args} {
  global paths_per_search
  set ends [find_timing_paths {*}$args -group_path_count $paths_per_search]
  if {[llength $ends] >= $paths_per_search} {
    miss "a search reached $paths_per_search paths ($args), coverage incomplete"
  }
  return $ends
}

# Read the arrivals at a port from each clock's rising edge
# Arrivals from a falling edge have no arc of their kind in the model.
proc port_arrivals {port} {
  sta::redirect_string_begin
  set failed [catch {report_arrival -digits 6 $port} problem]
  set text [sta::redirect_string_end]
  if {$failed} {
    miss "no arrival at $port: $problem"
    return {}
  }
  set arrivals {}
  foreach line [split [string trim $text] "\n"] {
    if {[regexp {^\((\S+) ([\^v])\) r (-?[\d.]+):(-?[\d.]+) f (-?[\d.]+):(-?[\d.]+)$} [string trim $line] \
           -> clock edge rise_early rise_late fall_early fall_late]} {
      if {$edge ne "^"} {
        miss "$port is launched on the falling edge of $clock, which the check does not compare"
        continue
      }
      dict set arrivals $clock [list [expr {min($rise_early, $fall_early)}] [expr {max($rise_late, $fall_late)}]]
    } elseif {[string trim $line] ne ""} {
      miss "cannot read the arrival report line '$line' of $port"
    }
  }
  return $arrivals
}

# Block session: lint, read and time the constraints on the netlist
proc block_session {} {
  global top corner port_of
  set sdc $::env(SDC)
  note "block session, $corner corner: netlist $::env(NETLIST), parasitics $::env(SPEF), constraints $sdc"
  read_netlist

  # Read the constraints as plain SDC, then in the timer
  lint_sdc $sdc
  read_quietly "constraints [file tail $sdc]" [list read_sdc $sdc]
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  # Map each clock to its ports
  foreach clock [all_clocks] {
    set ports [clock_ports $clock]
    if {[llength $ports] != 1} {
      miss "clock [get_name $clock] leads back to [llength $ports] clock ports ($ports)"
    }
    dict set port_of [get_name $clock] [lindex $ports 0]
    note "clock [get_name $clock] period [get_property $clock period] from port [lindex $ports 0]"
  }
  set clock_ports [lsort -unique [dict values $port_of]]

  # List the ports
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
  }

  # Find the clock on each clock port
  set port_clock {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      dict set port_clock [dict get $port_of [get_name $clock]] $clock
    }
  }

  # Measure the input checks as the model states them
  # Each figure counts from the clock's edge at its port: the data delay plus
  # the check's own time, less the latency of the capturing clock. A bound
  # that ignores the clock latency allows the data delay and the check's time
  # within the bound, so one period of the clock, less the bound, is added
  # in place of the latency.
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set records {}
    foreach end [all_paths -from $port -path_delay min_max -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {[$end is_output_delay] || ![$end is_check] && ![$end is_path_delay]} {
        miss "$corner: input $name reaches [get_full_name [$end pin]] by a path that the check does not compare"
        continue
      }
      set delay [expr {[ns [$end data_arrival_time]] - [ns [[[$end path] start_path] arrival]]}]
      set related ""
      if {[$end target_clk] ne "NULL"} {
        set related [dict get $port_of [get_name [$end target_clk]]]
      }
      lappend records [list [expr {[$end min_max] eq "max" ? "setup" : "hold"}] [$end is_path_delay] $delay \
        [ns [$end margin]] [ns [$end target_clk_delay]] [ns [$end data_required_time]] $related \
        [get_full_name [$end pin]]]
    }
    set related_ports {}
    foreach record $records {
      set related [lindex $record 6]
      if {$related ne ""} {
        dict set related_ports [lindex $record 0] $related 1
      }
    }
    foreach record $records {
      lassign $record class bound delay margin clock_delay required related end_pin
      set key [list $name $class]
      if {![dict exists $related_ports $class]} {
        miss "$corner: input $name $class reaches no clocked register"
        continue
      }
      if {$bound && $class eq "setup"} {
        set period [tcl::mathfunc::min {*}[lmap port [dict keys [dict get $related_ports $class]] {
          get_property [dict get $port_clock $port] period
        }]]
        set value [expr {$delay - $required + $period}]
      } elseif {$bound} {
        set value [expr {$required - $delay}]
      } elseif {$class eq "setup"} {
        set value [expr {$delay + $margin - $clock_delay}]
      } else {
        set value [expr {$margin + $clock_delay - $delay}]
      }
      if {![dict exists $inputs $key] || $value > [dict get $inputs $key value]} {
        dict set inputs $key [dict create value $value kind [expr {$bound ? "bound" : "check"}] end $end_pin \
          related [dict get $related_ports $class]]
      }
    }
  }
  # Check that the hand-off constraints carry each latency-free bound
  # No Liberty arc can hold a bound that ignores the clock latency, so the
  # chip top takes it from the hand-off constraints.
  global latency_free_bounds
  dict for {key figure} $inputs {
    lassign $key port class
    if {[dict get $figure kind] ne "bound" || $class ne "setup"} {
      continue
    }
    if {![dict exists $latency_free_bounds $port]} {
      miss "$corner: [file tail $sdc] carries no maximum delay from $port that ignores the clock latency"
    } else {
      note "$corner: [file tail $sdc] bounds $port to [dict get $latency_free_bounds $port] ns, ignoring the clock latency"
    }
  }
  dict for {key figure} $inputs {
    note [format "%s %s %s %s %.4f at %s (%s)" $corner [lindex $key 1] [lindex $key 0] [dict get $figure kind] \
      [dict get $figure value] [dict get $figure end] [join [dict keys [dict get $figure related]] ,]]
  }

  # Measure the output arrivals from the clock's edge at its port
  # The arrivals hold for every path, also those that the constraints leave
  # out, such as the scan outputs in this mode, as the model carries them.
  set outputs {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    dict for {clock range} [port_arrivals $name] {
      lassign $range early late
      set related [dict get $port_of $clock]
      foreach class {max min} value [list $late $early] {
        set key [list $name $class]
        if {![dict exists $outputs $key] || ($class eq "max" ? $value > [dict get $outputs $key value]
                                             : $value < [dict get $outputs $key value])} {
          dict set outputs $key value $value
        }
        dict set outputs $key related $related 1
      }
    }
    if {![dict exists $outputs [list $name max]]} {
      miss "$corner: output $name is reached from no clock"
    }
  }
  dict for {key figure} $outputs {
    note [format "%s output %s %s %.4f (%s)" $corner [lindex $key 1] [lindex $key 0] [dict get $figure value] \
      [join [dict keys [dict get $figure related]] ,]]
  }

  # Measure the insertion delay without derate
  # The clock report and the model's clock tree arcs give it so.
  unset_timing_derate
  set sinks {}
  set insertion {}
  foreach pin [all_registers -clock_pins] {
    set early [latency $pin min]
    set late [latency $pin max]
    set clocks [get_property $pin clocks]
    if {$early eq "" || ![llength $clocks]} {
      continue
    }
    dict set sinks [get_full_name $pin] 1
    foreach clock $clocks {
      set port [dict get $port_of [get_name $clock]]
      if {![dict exists $insertion $port]} {
        dict set insertion $port [list $early $late]
      }
      lassign [dict get $insertion $port] low high
      dict set insertion $port [list [expr {min($low, $early)}] [expr {max($high, $late)}]]
    }
  }
  dict for {port range} $insertion {
    note [format "%s insertion %s %.4f to %.4f ns over its sinks, without derate" $corner $port {*}$range]
  }

  set figures [dict create ports $ports clocks $port_of inputs $inputs outputs $outputs \
    insertion $insertion report [clock_report_figures $sinks]]
  set target [open $::env(FIGURES) w]
  puts $target $figures
  close $target
}

# Lint the hand-off constraints
# Objects must be the block's ports, its leaf pins and its clocks, each
# pattern matching what it names.
proc lint_sdc {sdc} {
  global lint_counts lint_problems
  set lint_counts {}
  set lint_problems 0

  # Check the title lines
  set source [open $sdc]
  set title {}
  while {[gets $source line] >= 0 && [string match "#*" $line]} {
    lappend title $line
  }
  close $source
  foreach {pattern label} {{# Source constraints: *} "source constraints" {# Layout: *} layout
                           {* flow/views.tcl*} "generating script"} {
    if {[lsearch -glob $title $pattern] < 0} {
      miss "[file tail $sdc]: the title lines name no $label"
    }
  }
  note "[file tail $sdc]: title [join [lrange $title 0 3] { / }]"

  # Evaluate the commands
  evaluate_sdc $sdc lint_command lint_query
  set summary {}
  dict for {command count} $lint_counts {
    lappend summary "$count $command"
  }
  note "[file tail $sdc]: [join $summary {, }]"
  if {$lint_problems == 0} {
    note "[file tail $sdc]: every command is plain SDC and every object is a port, a leaf pin or a clock"
  }
}

proc lint_command {command args} {
  global lint_counts lint_problems latency_free_bounds
  if {$command eq "unknown"} {
    incr lint_problems
    miss "hand-off constraints use [lindex $args 0], which is no SDC command"
    return
  }
  dict incr lint_counts $command

  # Note the maximum delays from ports that ignore the clock latency
  set from [lsearch -exact $args -from]
  if {$command eq "set_max_delay" && "-ignore_clock_latency" in $args && $from >= 0} {
    set bound [lsearch -inline -not -regexp [lsearch -all -inline -regexp $args {^[-+0-9.eE]+$}] {^-[a-z]}]
    foreach object [split [lindex $args [expr {$from + 1}]] " "] {
      if {[string match get_ports:* $object]} {
        foreach port [split [string range $object 10 end] ,] {
          dict set latency_free_bounds $port $bound
        }
      }
    }
  }
}

proc lint_query {query args} {
  global lint_problems
  set patterns [lindex [lsearch -inline -all -not -glob $args -*] end]
  switch -- $query {
    get_ports {
      foreach pattern $patterns {
        if {[get_ports -quiet $pattern] eq ""} {
          incr lint_problems
          miss "hand-off constraints name port $pattern, which the netlist lacks"
        }
      }
    }
    get_pins {
      foreach pattern $patterns {
        set pins [get_pins -quiet $pattern]
        if {[llength $pins] != 1} {
          incr lint_problems
          miss "hand-off constraints name pin $pattern, which matches [llength $pins] pins"
        } elseif {[get_property $pins is_hierarchical]} {
          incr lint_problems
          miss "hand-off constraints name pin $pattern of a module, not of a cell"
        }
      }
    }
    get_clocks - all_clocks - all_inputs - all_outputs {
    }
    default {
      incr lint_problems
      miss "hand-off constraints query $query $patterns, neither ports nor leaf pins"
    }
  }
  return "$query:[join $patterns ,]"
}

# Read the clock report's sinks of the same corner
proc clock_report_figures {sinks} {
  global port_of corner
  set file $::env(CLOCK_REPORT)
  if {![file readable $file]} {
    miss "$corner: no clock report $file; run make clock_report_$corner first"
    return {}
  }
  set source [open $file]
  set header [gets $source]
  if {![regexp "^clock report, corner $corner, layout (\\S+)$" $header -> layout]} {
    miss "$corner: [file tail $file] begins '$header', not with its corner's header"
  }
  set insertion {}
  set listed {}
  set number 1
  while {[gets $source line] >= 0} {
    incr number
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
      path - domain - crossing {
      }
      sink {
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
          miss "$corner: cannot read [file tail $file] line $number: $line"
          continue
        }
        lassign $fields - pin clocks - - late

        # Leave out a sink that no clock reaches, as the netlist's list does
        # The clock report judges those itself, and only the spare flops,
        # whose clock pins are tied, may have none.
        if {$clocks eq ""} {
          continue
        }
        dict set listed $pin 1
        foreach clock [split $clocks ,] {
          if {![dict exists $port_of $clock]} {
            miss "$corner: [file tail $file] line $number names clock $clock, which the constraints lack"
            continue
          }
          set port [dict get $port_of $clock]
          if {![dict exists $insertion $port]} {
            dict set insertion $port [list $late $late]
          }
          lassign [dict get $insertion $port] low high
          dict set insertion $port [list [expr {min($low, $late)}] [expr {max($high, $late)}]]
        }
      }
      default {
        miss "$corner: cannot read [file tail $file] line $number: $line"
      }
    }
  }
  close $source

  # Compare the sinks with the netlist's
  set missing [lmap pin [dict keys $sinks] {expr {[dict exists $listed $pin] ? [continue] : $pin}}]
  set extra [lmap pin [dict keys $listed] {expr {[dict exists $sinks $pin] ? [continue] : $pin}}]
  note "$corner: clock report [file tail $file] lists [dict size $listed] sinks, the netlist has [dict size $sinks]"
  if {[llength $missing] || [llength $extra]} {
    miss "$corner: the clock report is not of this netlist: [llength $missing] sinks missing\
      ([lrange $missing 0 2]), [llength $extra] unknown ([lrange $extra 0 2])"
  }
  return $insertion
}

# Model session: read the abstract and the model as the chip top does
proc model_session {} {
  global top corner tolerance
  set source [open $::env(FIGURES)]
  set block [read $source]
  close $source
  note "model session, $corner corner: model $::env(MODEL), abstract and cells $::env(LEF)"

  # Read the abstract and the model
  foreach lef $::env(LEF) {
    read_quietly "abstract [file tail $lef]" [list read_lef $lef]
  }
  foreach library $::env(LIB) {
    read_quietly "library [file tail $library]" [list read_liberty $library]
  }
  read_quietly "model [file tail $::env(MODEL)]" [list read_liberty $::env(MODEL)]
  set cell [get_lib_cells -quiet */$top]
  if {[llength $cell] != 1} {
    miss "$corner: [file tail $::env(MODEL)] holds [llength $cell] cells named $top"
    return
  }
  set library [[$cell liberty_library] name]
  if {$library ne "${top}_$corner"} {
    miss "$corner: [file tail $::env(MODEL)] is library $library, not ${top}_$corner"
  }

  # Compare the pins of the abstract, the model and the netlist
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    miss "$corner: the abstract holds no macro $top"
    return
  }
  set views {}
  foreach term [$master getMTerms] {
    dict set views [$term getName] abstract [string tolower [$term getIoType]]
    if {[$term getSigType] in {POWER GROUND}} {
      dict set views [$term getName] supply 1
    }
  }
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      dict set views [$port name] model supply
      continue
    }
    set bits [list $port]
    if {[$port is_bus] || [$port is_bundle]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [$members next]
      }
      $members finish
    }
    foreach bit $bits {
      dict set views [$bit name] model [get_property $bit direction]
    }
  }
  $iterator finish
  dict for {name direction} [dict get $block ports] {
    dict set views $name netlist $direction
  }
  set signals 0
  dict for {name seen} $views {
    if {[dict exists $seen supply]} {
      if {![dict exists $seen model]} {
        miss "$corner: supply pin $name of the abstract is no supply pin of the model"
      }
      continue
    }
    incr signals
    set directions [lmap view {abstract model netlist} {
      expr {[dict exists $seen $view] ? [dict get $seen $view] : "none"}
    }]
    if {[llength [lsort -unique $directions]] != 1} {
      miss "$corner: pin $name is [join $directions {, }] in the abstract, the model and the netlist"
    }
  }
  note "$corner: $signals signal pins compared among the abstract, the model and the netlist"

  # List the model's arcs
  set arcs {}
  set unjudged {}
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    set to [[$arc_set to] name]
    set from [expr {[$arc_set from] eq "NULL" ? "" : [[$arc_set from] name]}]
    switch -- $role {
      setup - recovery {
        dict set arcs input [list $to setup] $from 1
      }
      hold - removal {
        dict set arcs input [list $to hold] $from 1
      }
      "Reg Clk to Q" {
        dict set arcs output [list $to max] $from 1
        dict set arcs output [list $to min] $from 1
      }
      "min clock tree path" - "max clock tree path" {
        dict set arcs clock $to 1
      }
      period - width {
        # The block's own sign-off checks the clock period and pulse width
        # at its registers, so these stay out of the comparison.
        dict set unjudged "$role $to" 1
      }
      default {
        miss "$corner: the model has a $role arc from $from to $to, which the check cannot compare"
      }
    }
  }
  note "$corner: model arcs on [dict size [dict get $arcs input]] input checks, [dict size [dict get $arcs output]]\
    output delays, [dict size [dict get $arcs clock]] clock trees; left out: [join [dict keys $unjudged] {, }]"

  # Wrap the model in a design
  set declarations {}
  set connections {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd] || [$port is_bus_bit]} {
      continue
    }
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
        lappend bits $bit
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "[get_property $port direction] $range$name"
    lappend connections ".$name\($name\)"
  }
  $iterator finish
  set wrapper $::env(WORK_DIR)/model_$corner.v
  set target [open $wrapper w]
  puts $target "module ${top}_in_chip ([join [lmap declaration $declarations {lindex $declaration end}] {, }]);"
  foreach declaration $declarations {
    puts $target "  $declaration;"
  }
  puts $target "  $top u_block ([join $connections {, }]);"
  puts $target "endmodule"
  close $target
  read_quietly "wrapper" [list read_verilog $wrapper]
  read_quietly "wrapper" [list link_design ${top}_in_chip]

  # Apply the constraints at the block's edge
  global applied left_out deferred
  set applied {}
  set left_out {}
  set deferred {}
  evaluate_sdc $::env(SDC) boundary_command boundary_query
  foreach label {applied "left out"} counts [list $applied $left_out] {
    set summary {}
    dict for {command count} $counts {
      lappend summary "$count $command"
    }
    note "$corner: [file tail $::env(SDC)] $label: [join $summary {, }]"
  }

  # Compare the insertion delay without derate
  set port_clock {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set port_clock [get_full_name $source] $clock
    }
  }
  set clocks [clock_latencies]
  dict for {port names} [dict get $arcs clock] {
    if {![dict exists $port_clock $port] || ![dict exists $clocks [get_name [dict get $port_clock $port]]]} {
      miss "$corner: no clock latency reported for the model's clock pin $port"
      continue
    }
    lassign [dict get $clocks [get_name [dict get $port_clock $port]]] early late
    foreach source {insertion report} label {"the netlist" "the clock report"} {
      if {![dict exists $block $source $port]} {
        miss "$corner: $label gives no insertion delay for $port"
        continue
      }
      lassign [dict get $block $source $port] low high
      compare "insertion $port earliest, model against $label" $early $low
      compare "insertion $port latest, model against $label" $late $high
    }
  }

  # Time the model's arcs with the derate of the constraints
  foreach command $deferred {
    {*}$command
  }
  dict for {key related} [dict get $arcs input] {
    lassign $key port class
    set add {}
    foreach pin [dict keys $related] {
      if {![dict exists $port_clock $pin]} {
        miss "$corner: the constraints put no clock on $pin, to which the model relates $port"
        continue
      }
      set_input_delay 0 -clock [dict get $port_clock $pin] {*}$add [get_ports $port]
      set add -add_delay
    }
  }

  # Compare the input checks
  dict for {key related} [dict get $arcs input] {
    lassign $key port class
    set value ""
    foreach end [all_paths -from [get_ports $port] -path_delay [expr {$class eq "setup" ? "max" : "min"}] \
                   -endpoint_path_count 4 -unique_paths_to_endpoint] {
      set path [$end path]
      set delay [expr {[ns [$end data_arrival_time]] - [ns [[$path start_path] arrival]]}]
      set margin [ns [$end margin]]
      set clock_delay [ns [$end target_clk_delay]]
      set figure [expr {$class eq "setup" ? $delay + $margin - $clock_delay : $margin + $clock_delay - $delay}]
      if {$value eq "" || $figure > $value} {
        set value $figure
      }
    }
    if {$value eq ""} {
      miss "$corner: the model's $class arc on $port gives no path in the timer"
      continue
    }
    if {![dict exists $block inputs $key]} {
      miss "$corner: the model has a $class arc on $port, the netlist no such check"
      continue
    }
    set figure [dict get $block inputs $key]
    set expected [dict get $figure value]

    # Leave a latency-free bound to the hand-off constraints
    # The model's arc on such a port is the recovery check with the clock
    # latency credited. The block session has checked that the constraints
    # carry the bound, which the chip top applies in place of the arc.
    if {[dict get $figure kind] eq "bound"} {
      note [format "%s %s %s: not compared, the model's arc %.4f ns credits the clock latency, the block's bound (%.4f ns as a setup figure) ignores it and stands in the hand-off constraints" \
        $corner $class $port $value $expected]
      continue
    }
    set block_related [lsort [dict keys [dict get $figure related]]]
    if {[llength $block_related] && $block_related ne [lsort [dict keys $related]]} {
      miss "$corner: $class on $port relates to [join [dict keys $related] ,] in the model, [join $block_related ,] in the netlist"
    }
    compare "$class $port ([join [dict keys $related] ,])" $value $expected
  }
  dict for {key figure} [dict get $block inputs] {
    if {![dict exists $arcs input $key]} {
      miss "$corner: the netlist checks [lindex $key 1] on [lindex $key 0] at [dict get $figure end], the model has no arc"
    }
  }

  # Compare the output arrivals
  set arrivals {}
  foreach port [all_outputs] {
    dict for {clock range} [port_arrivals [get_full_name $port]] {
      lassign $range early late
      dict set arrivals [list [get_full_name $port] max] $late
      dict set arrivals [list [get_full_name $port] min] $early
    }
  }
  dict for {key related} [dict get $arcs output] {
    lassign $key port class
    if {![dict exists $arrivals $key]} {
      miss "$corner: the model's arc to $port gives no arrival in the timer"
      continue
    }
    set value [dict get $arrivals $key]
    if {![dict exists $block outputs $key]} {
      miss "$corner: the model drives $port from [join [dict keys $related] ,], the netlist does not"
      continue
    }
    set figure [dict get $block outputs $key]
    set block_related [lsort [dict keys [dict get $figure related]]]
    if {$block_related ne [lsort [dict keys $related]]} {
      miss "$corner: $port is launched from [join [dict keys $related] ,] in the model, [join $block_related ,] in the netlist"
    }
    compare "output $class $port ([join [dict keys $related] ,])" $value [dict get $figure value]
  }
  dict for {key figure} [dict get $block outputs] {
    if {![dict exists $arcs output $key]} {
      miss "$corner: the netlist drives [lindex $key 0] from a register, the model has no arc"
    }
  }
}

# Print one comparison and judge it
proc compare {label model block} {
  global tolerance corner
  set off [expr {$model - $block}]
  set line [format "%s %s: model %.4f, block %.4f, off %+.4f ns" $corner $label $model $block $off]
  if {abs($off) > $tolerance} {
    miss "$line, over $tolerance"
  } else {
    note $line
  }
}

# Apply the constraints that hold at the block's edge
# Clocks on ports, drive, load and case analysis apply to the model as to the
# netlist. The derate waits until the insertion delay is read, which the
# clock report gives without it. Budgets, generated clocks and exceptions
# stand inside the block, and its model carries them in its arcs.
proc boundary_command {command args} {
  global applied left_out deferred
  switch -- $command {
    create_clock - set_propagated_clock - set_load - set_driving_cell - set_drive - set_input_transition -
    set_case_analysis - set_units {
      if {[regexp {get_(pins|cells|nets|clocks):} $args]} {
        dict incr left_out "$command on the block's own pins or clocks"
        return
      }
      $command {*}$args
      dict incr applied $command
    }
    set_timing_derate {
      lappend deferred [list $command {*}$args]
      dict incr applied $command
    }
    current_design - create_generated_clock - set_clock_uncertainty - set_clock_latency - set_clock_transition -
    set_clock_groups - set_clock_sense - set_input_delay - set_output_delay - set_max_delay - set_min_delay -
    set_false_path - set_multicycle_path - set_disable_timing - set_max_transition - set_max_capacitance -
    set_max_fanout - set_ideal_network - group_path {
      dict incr left_out $command
    }
    default {
      miss "hand-off constraints use [lindex $args 0], which is no SDC command"
    }
  }
}

proc boundary_query {query args} {
  switch -- $query {
    get_ports - all_inputs - all_outputs - all_clocks {
      return [$query {*}$args]
    }
    get_clocks {
      set clocks [get_clocks -quiet {*}$args]
      if {[llength $clocks] == 0} {
        return "$query:[join $args ,]"
      }
      return $clocks
    }
    default {
      return "$query:[join $args ,]"
    }
  }
}

# Read the model's clock latency report
# Only the rising source edge is compared, the active edge of the block's
# registers.
proc clock_latencies {} {
  sta::redirect_string_begin
  set failed [catch {report_clock_latency -include_internal_latency -digits 4} problem]
  set text [sta::redirect_string_end]
  if {$failed} {
    miss "the clock latency report failed: $problem"
  }
  set clocks {}
  set clock ""
  set edge ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^min\s+max$} $line]} {
      continue
    } elseif {[regexp {^Clock (\S+)$} $line -> clock]} {
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} {
    } elseif {[regexp {^(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> early late]} {
      if {$edge eq "rise"} {
        dict set clocks $clock [list $early $late]
      }
    } elseif {![regexp {^(-?[\d.]+\s+)?(-?[\d.]+\s+)?(source latency|network latency \S+|internal clock latency|skew)$} $line]} {
      miss "cannot read the clock latency report line '$line'"
    }
  }
  return $clocks
}

# Shift session: read the shift constraints and the chain order
proc shift_session {} {
  global top
  set sdc $::env(SDC)
  note "shift session: netlist $::env(NETLIST), constraints $sdc, chains $::env(CHAINS)"
  read_netlist
  lint_sdc $sdc
  read_quietly "constraints [file tail $sdc]" [list read_sdc $sdc]
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  check_chains $::env(CHAINS)
}

# Find the scan data input of a flop
proc scan_input {cell} {
  set test_cell [[get_lib_cells -of_objects $cell] test_cell]
  if {$test_cell eq "NULL"} {
    return ""
  }
  foreach pin [get_pins -of_objects $cell] {
    set port [$test_cell find_liberty_port [get_property $pin lib_pin_name]]
    if {$port ne "NULL" && [$port scan_signal_type] eq "input"} {
      return $pin
    }
  }
  return ""
}

# Name the cells whose outputs start the paths to a pin
# A lockup latch passes its flop's data on, so the flop behind it counts too.
proc feeding_cells {pin} {
  set cells {}
  foreach start [get_fanin -to $pin -flat -startpoints_only] {
    if {[get_ports -quiet [get_full_name $start]] ne ""} {
      lappend cells [get_full_name $start]
      continue
    }
    set cell [get_cells -of_objects $start]
    lappend cells [get_full_name $cell]
    if {[[get_lib_cells -of_objects $cell] test_cell] eq "NULL"} {
      foreach data [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $data is_register_clock]} {
          foreach behind [get_fanin -to $data -flat -startpoints_only] {
            if {[get_ports -quiet [get_full_name $behind]] eq ""} {
              lappend cells [get_full_name [get_cells -of_objects $behind]]
            }
          }
        }
      }
    }
  }
  return $cells
}

proc check_chains {file} {
  set source [open $file]
  set chains {}
  set number 0
  while {[gets $source line] >= 0} {
    incr number
    if {[string match "#*" $line]} {
      continue
    }
    set fields [split [string trim $line] " "]
    set index [lindex $fields 0]
    if {![string is integer -strict $index] || [llength $fields] < 2 || [dict exists $chains $index]} {
      miss "cannot read [file tail $file] line $number: [string range $line 0 60]"
      continue
    }
    dict set chains $index [lrange $fields 1 end]
  }
  close $source
  set inputs [llength [get_ports -quiet scan_in*]]
  note "[file tail $file]: [dict size $chains] chains, the netlist has $inputs scan inputs"
  set expected {}
  for {set index 0} {$index < $inputs} {incr index} {
    lappend expected $index
  }
  if {[lsort -integer [dict keys $chains]] ne $expected} {
    miss "[file tail $file] numbers its chains [lsort -integer [dict keys $chains]], not 0 to [expr {$inputs - 1}]"
  }

  # Follow each chain from its scan input to its scan output
  set seen {}
  dict for {index flops} $chains {
    set scan_in [get_ports -quiet "scan_in\[$index\]"]
    set scan_out [get_ports -quiet "scan_out\[$index\]"]
    if {$scan_in eq "" || $scan_out eq ""} {
      miss "chain $index has no scan_in\[$index\] or scan_out\[$index\] port"
      continue
    }
    set previous [get_full_name $scan_in]
    set broken 0
    foreach flop $flops {
      set cell [get_cells -quiet $flop]
      if {[llength $cell] != 1} {
        miss "chain $index lists $flop, which names [llength $cell] cells of the netlist"
        set broken 1
        break
      }
      if {[dict exists $seen $flop]} {
        miss "chain $index lists $flop, which chain [dict get $seen $flop] holds already"
      }
      dict set seen $flop $index
      set pin [scan_input $cell]
      if {$pin eq ""} {
        miss "chain $index lists $flop, which has no scan input"
        set broken 1
        break
      }
      if {$previous ni [feeding_cells $pin]} {
        miss "chain $index: $flop does not follow $previous"
        set broken 1
        break
      }
      set previous $flop
    }
    if {!$broken && $previous ni [feeding_cells $scan_out]} {
      miss "chain $index: scan_out\[$index\] does not follow $previous"
      set broken 1
    }
    note "chain $index: [llength $flops] flops[expr {$broken ? {, broken} : { from scan_in to scan_out in order}}]"
  }
}

switch -glob -- $session {
  block_* {
    block_session
  }
  model_* {
    model_session
  }
  shift {
    shift_session
  }
  default {
    miss "unknown session $session"
  }
}
puts "views_check: session $session done, $misses misses"
