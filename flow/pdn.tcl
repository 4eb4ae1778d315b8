# Power grid

source [file dirname [info script]]/design.tcl
read_db $build_dir/2_scan_swap.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Join every cell and SRAM supply pin to its net
# The SRAM array supply VDDARRAY! runs on the same 1.2 V as the periphery.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Draw the block grid with its pins on TopMetal1
# Metal5 stripes lie halfway between two rails, so the via stacks from the
# rails up to TopMetal1 never meet a Metal5 stripe of the other net. Metal1
# joins Metal5 nowhere: along a rail pdngen would stack vias over its whole
# length and wall off Metal2 to Metal4. Nothing is drawn on TopMetal2.
set rail_pitch 3.78
define_pdn_grid -name block -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid block -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid block -layer Metal5 -width 1.8 -pitch [expr {26 * $rail_pitch}] -offset [expr {$rail_pitch / 2}]
add_pdn_stripe -grid block -layer TopMetal1 -width 4.0 -pitch 96.0 -offset 24.0
add_pdn_connect -grid block -layers {Metal1 TopMetal1}
add_pdn_connect -grid block -layers {Metal5 TopMetal1}

# Find the bands of a macro's Metal4 supply pins in die coordinates
# Returns the shortest vertical spans per net: a strap inside each of them
# reaches every pin of that net.
proc supply_bands {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  set bottom [[$inst getBBox] yMin]
  set height [$master getHeight]
  set spans [dict create VDD {} VSS {}]
  foreach mterm [$master getMTerms] {
    set net [expr {[$mterm getSigType] eq "GROUND" ? "VSS" : "VDD"}]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal4"} {
          continue
        }
        set low [$box yMin]
        set high [$box yMax]
        if {[$inst getOrient] eq "MX"} {
          lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high
        }
        dict lappend spans $net [list [expr {($bottom + $low) / double($dbu)}] [expr {($bottom + $high) / double($dbu)}]]
      }
    }
  }
  set bands [dict create]
  dict for {net list} $spans {
    set shortest {}
    foreach span [lsort -unique $list] {
      lassign $span low high
      set holds_other 0
      foreach other [lsort -unique $list] {
        lassign $other other_low other_high
        if {$other ne $span && $other_low >= $low && $other_high <= $high} {
          set holds_other 1
        }
      }
      if {!$holds_other} {
        lappend shortest $span
      }
    }
    dict set bands $net $shortest
  }
  return $bands
}

# Draw Metal5 straps over each SRAM from its own pin bands
# VDD straps go inside every band of VDD! and VDDARRAY!, about 20 um apart, and
# VSS straps go between them, since VSS! runs the macro's full height.
set strap_width 2.2
set strap_step 20.0
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set grid sram_$macro_count
  incr macro_count
  define_pdn_grid -macro -name $grid -halo 1.0 \
    -instances [list [regsub -all {[][\\.*+?(){}^$|]} [$inst getName] {\\&}]]
  set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
  set top [expr {[[$inst getBBox] yMax] / double($dbu)}]
  set bands [supply_bands $inst]

  # Spread the VDD straps over each band
  # pdngen wants a strap's offset plus its width inside the macro, so the
  # highest strap keeps a whole width from the band's top.
  set vdd_straps {}
  foreach band [dict get $bands VDD] {
    lassign $band low high
    set low [expr {$low + $strap_width / 2 + 1.0}]
    set high [expr {$high - $strap_width - 1.0}]
    set count [expr {max(1, int(($high - $low) / $strap_step) + 1)}]
    for {set i 0} {$i < $count} {incr i} {
      lappend vdd_straps [expr {$count == 1 ? ($low + $high) / 2 : $low + $i * ($high - $low) / ($count - 1)}]
    }
  }
  set vdd_straps [lsort -real $vdd_straps]

  # Put VSS straps in the gaps, and at the ends where there is room
  set vss_straps {}
  set edges [concat $bottom $vdd_straps $top]
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set gap [expr {[lindex $edges $i] - [lindex $edges $i-1]}]
    if {$gap >= 3 * $strap_width + 2.0} {
      lappend vss_straps [expr {([lindex $edges $i] + [lindex $edges $i-1]) / 2}]
    }
  }

  foreach {net positions} [list VDD $vdd_straps VSS $vss_straps] {
    foreach y $positions {
      add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -nets $net -number_of_straps 1 \
        -pitch [expr {$top - $bottom}] -offset [format %.2f [expr {$y - $bottom}]]
    }
  }
  puts [format "pdn: %-44s VDD straps %d, VSS straps %d" [$inst getName] [llength $vdd_straps] [llength $vss_straps]]
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
