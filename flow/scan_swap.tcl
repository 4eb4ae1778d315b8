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

# Tell whether a net comes from a port, past buffers
proc from_port {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Put every clock gate's test enable on scan_en
# Synthesis can leave the test enable of an inferred gate tied low, and such a
# gate would stay shut while the chains shift. Each test enable that does not
# come from scan_en moves to the port's net, and a tie cell left without loads
# goes.
set scan_en_bterm [$block findBTerm scan_en]
if {$scan_en_bterm eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_bterm getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_bterm connect $scan_en_net
}
set moved 0
set gates [clock_gates]
foreach gate $gates {
  set iterm [$gate findITerm SCE]
  set old_net [$iterm getNet]
  if {[from_port $old_net scan_en]} {
    continue
  }
  set source open
  if {$old_net ne "NULL"} {
    set driver [driver_of $gate SCE]
    set source [expr {$driver eq "NULL" ? [$old_net getName] : [[$driver getMaster] getName]}]
    $iterm disconnect
  }
  $iterm connect $scan_en_net
  puts "scan_swap: test enable of [$gate getName] moved from $source to scan_en"
  incr moved
  if {$old_net ne "NULL" && $driver ne "NULL" && [llength [$old_net getITerms]] == 1
      && [llength [$old_net getBTerms]] == 0 && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
  }
}
puts "scan_swap: [llength $gates] clock gates, $moved test enables moved to scan_en"

save_stage 2_scan_swap
