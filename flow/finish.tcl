# Final views

set ::clock_tree_built 1
source [file dirname [info script]]/design.tcl
read_db $build_dir/7_eco.odb
read_timing_views {slow fast}

# Check that every spare is still in place
# Each listed cell must keep its master, its origin and its fixed status, and
# no later step may resize or move it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spare_file [open $build_dir/spares.tsv]
if {[gets $spare_file] ne [join {instance master role cluster x_um y_um} "\t"]} {
  error "finish: $build_dir/spares.tsv has no spare list header"
}
set spare_count 0
set changed {}
while {[gets $spare_file line] >= 0} {
  lassign [split $line "\t"] name master role cluster x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend changed "$name is missing"
    continue
  }
  lassign [$inst getLocation] inst_x inst_y
  if {[[$inst getMaster] getName] ne $master} {
    lappend changed "$name is [[$inst getMaster] getName], listed as $master"
  } elseif {$inst_x != round($x * $dbu) || $inst_y != round($y * $dbu) || ![$inst isFixed]} {
    lappend changed [format "%s is %s at %.2f %.2f, listed at %s %s" $name [$inst getPlacementStatus] \
      [expr {double($inst_x) / $dbu}] [expr {double($inst_y) / $dbu}] $x $y]
  }
  incr spare_count
}
close $spare_file
if {$spare_count == 0} {
  error "finish: the spare list names no spare"
}
if {[llength $changed] > 0} {
  error "finish: [llength $changed] of $spare_count spares changed, such as [lindex $changed 0]"
}
puts "finish: $spare_count spares unchanged"

# Save the layout before extraction, which drops the router's patches
save_stage 8_finish
write_verilog $build_dir/8_finish.v

# Extract and write the parasitics of each corner
extract_corners 8_finish {slow fast}

# Report functional timing on the extracted wires of each corner
# The constraints come after the parasitics, since the port budgets count from
# the register clock pin nearest the mean arrival as they are read.
read_sdc $func_sdc
foreach corner {slow fast} {
  puts [format "finish: %s corner, setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_tns
report_clock_latency
