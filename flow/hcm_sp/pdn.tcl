# Power grid: Metal1 rails, Metal5 stripes over the column placed from the
# macros' supply pins, TopMetal1 straps as the block's supply pins
source flow/setup.tcl
source flow/checks.tcl

# Supply nets
# The SRAM's VDD! and VDDARRAY! both go to the block's VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps cover the whole block, over the macros too. They are the
# block's supply pins, and the chip's TopMetal2 straps cross them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 57.6 -offset 14.4 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Supply pin bands of a placed macro
# Each Metal4 pin shape of a supply spans a band of the macro's height. In R0
# the short VDD! shapes lie in the south band and VDDARRAY! in the north one,
# and MX mirrors them, so the bands are read from the macro as placed.
proc supply_bands {inst} {
  set box [$inst getBBox]
  set height [microns [$box dy]]
  set bands [dict create]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {VDD! VDDARRAY! VSS!}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] != "Metal4"} {
          continue
        }
        set low [microns [$shape yMin]]
        set high [microns [$shape yMax]]
        if {[$inst getOrient] == "MX"} {
          lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high
        }
        dict set bands $pin [list $low $high] 1
      }
    }
  }
  return $bands
}

# Stripes of one net, at one pitch from one offset of their centre lines,
# that lie whole inside a band, and the least distance of one of them from
# the band's edges
proc stripes_inside {offset pitch width height low high} {
  set count 0
  set margin $height
  for {set y $offset} {$y + $width / 2 <= $height} {set y [expr {$y + $pitch}]} {
    if {$y - $width / 2 >= $low && $y + $width / 2 <= $high} {
      incr count
      set margin [expr {min($margin, $y - $width / 2 - $low, $high - $y - $width / 2)}]
    }
  }
  return [list $count $margin]
}

# SRAM grids, one for each orientation
# VDD and VSS stripes alternate at half the pitch. The offset is chosen on
# the track grid so that the narrowest band of each supply pin holds the most
# stripes of its net, and then so that the stripes sit furthest inside it.
set stripe_width 1.8
set stripe_pitch 21.0
set macro_height [microns [[$db findMaster $sram_master] getHeight]]
foreach orient {R0 MX} {
  set inst ""
  foreach candidate [$block getInsts] {
    if {[[$candidate getMaster] getName] == $sram_master && [$candidate getOrient] == $orient} {
      set inst $candidate
      break
    }
  }
  if {$inst == ""} {
    utl::error FLW 231 "no macro placed in $orient"
  }
  set bands [supply_bands $inst]
  set best_count -1
  set best_margin -1
  for {set step 0} {$step * 0.42 < $stripe_pitch} {incr step} {
    set offset [expr {$step * 0.42}]
    set count 1000
    set margin 1000.0
    dict for {pin spans} $bands {
      set net_offset [expr {$pin == "VSS!" ? $offset + $stripe_pitch / 2 : $offset}]
      foreach span [dict keys $spans] {
        lassign $span low high
        lassign [stripes_inside $net_offset $stripe_pitch $stripe_width $macro_height $low $high] inside clearance
        set count [expr {min($count, $inside)}]
        set margin [expr {min($margin, $clearance)}]
      }
    }
    if {$count > $best_count || ($count == $best_count && $margin > $best_margin)} {
      set best_count $count
      set best_margin $margin
      set best_offset $offset
    }
  }
  if {$best_count < 2} {
    utl::error FLW 232 "no stripe offset gives every supply band of the $orient macros two stripes"
  }
  # A fixed offset, for the check that a band with too few stripes stops the stage
  if {[info exists ::env(GRID_OFFSET)]} {
    set best_offset $::env(GRID_OFFSET)
  }
  utl::info FLW 233 [format "%s macros: VDD stripes from %.2f um, VSS from %.2f um, at least %d in every supply band" \
    $orient $best_offset [expr {$best_offset + $stripe_pitch / 2}] $best_count]
  dict set stripe_offset $orient $best_offset

  define_pdn_grid -name sram_$orient -macro -cells $sram_master -orient $orient -grid_over_boundary
  add_pdn_stripe -grid sram_$orient -layer Metal5 -width $stripe_width -pitch $stripe_pitch -offset $best_offset -nets VDD
  add_pdn_stripe -grid sram_$orient -layer Metal5 -width $stripe_width -pitch $stripe_pitch \
    -offset [expr {$best_offset + $stripe_pitch / 2}] -nets VSS
  add_pdn_connect -grid sram_$orient -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_$orient -layers {Metal5 TopMetal1}
}

pdngen
check_supplies -floorplanning

# Every supply band of every macro crossed by stripes of its own net, each
# over the width of the macro's supply pins
set reach [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set short {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $sram_master} {
    continue
  }
  set box [$inst getBBox]
  set bottom [microns [$box yMin]]
  dict for {pin spans} [supply_bands $inst] {
    set net [$block findNet [expr {$pin == "VSS!" ? "VSS" : "VDD"}]]
    foreach span [dict keys $spans] {
      lassign $span low high
      set count 0
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] != "Metal5"} {
            continue
          }
          if {[$wire xMin] <= [$box xMin] + $reach && [$wire xMax] >= [$box xMax] - $reach
              && [microns [$wire yMin]] >= $bottom + $low && [microns [$wire yMax]] <= $bottom + $high} {
            incr count
          }
        }
      }
      if {$count < 2} {
        lappend short "[$inst getName] $pin [format %.2f-%.2f $low $high] $count"
      }
    }
  }
}
if {[llength $short] > 0} {
  utl::error FLW 234 "supply bands with fewer than two Metal5 stripes of their net: [join $short {, }]"
}
utl::info FLW 235 "every supply band of every macro crossed by at least two Metal5 stripes of its net"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
