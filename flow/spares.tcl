# Spare cells

source [file dirname [info script]]/design.tcl
open_stage 4_place slow

# Write the spare list
set spare_file [open $build_dir/spares.tsv w]
puts $spare_file [join {instance master role cluster x_um y_um} "\t"]
close $spare_file

save_stage 4_spares
