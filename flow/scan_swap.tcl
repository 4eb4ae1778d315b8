# Scan flop swap

source [file dirname [info script]]/design.tcl
open_stage 1_floorplan slow
set block [ord::get_db_block]

# Keep synchronizers and dividers as plain flops
set clock_of [register_clocks]
set unscanned [unscanned_registers $clock_of]
foreach inst $unscanned {
  puts "scan_swap: unscanned [$inst getName] ([dict get $clock_of $inst])"
}

# Swap each plain flop for its scan twin
# The scan twin has two more pins, so the master cannot be swapped in place. A
# new instance takes the name and nets, and SCD and SCE stay open until the
# chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(dfrbpq?_[12])$} $master_name -> flop] || $inst in $unscanned} {
    continue
  }
  set name [$inst getName]
  $inst rename ${name}_plain
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_s$flop] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan_flop findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan_swap: $swapped flops swapped, [llength $unscanned] kept plain"

save_stage 2_scan_swap
