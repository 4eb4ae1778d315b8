# Hand-off views

set ::clock_tree_built 1
source [file dirname [info script]]/design.tcl
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set top $::env(TOP)
if {$corner ni {slow fast}} {
  error "views: VIEW_CORNER must be slow or fast, not $corner"
}
file mkdir $views_dir

# Read the final layout with this corner alone
# With both corners loaded, the fast model would take the slow corner's
# clock-to-output times.
read_db $build_dir/8_finish.odb
read_timing_views $corner

# Read the functional constraints without the input drive
# The timing model would add the driving cell's delay to every arc.
set source_sdc [open $func_sdc]
set constraints [read $source_sdc]
close $source_sdc
set view_sdc $build_dir/views_func_$corner.sdc
set derived_sdc [open $view_sdc w]
foreach line [split [string trimright $constraints "\n"] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $derived_sdc $line
  }
}
close $derived_sdc
read_sdc $view_sdc
if {[llength [get_clocks -quiet *]] == 0} {
  error "views: $view_sdc defines no clock"
}

# Read the corner's parasitics from the finishing step
set spef $build_dir/8_finish_$corner.spef
puts "views: $corner corner, parasitics $spef"
read_spef $spef

# Write the abstract and the timing model
write_abstract_lef $views_dir/$top.lef
write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
puts "views: wrote $views_dir/$top.lef and $views_dir/${top}_$corner.lib"
