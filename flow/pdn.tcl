source flow/settings.tcl
read_db $out/scan_swap.odb

# The scan swap changed cells, whose supply pins join the nets again.
global_connect
set block [ord::get_db_block]

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

# Every pad, filler and corner carries the core supply along the pad ring,
# but the core ring is to be fed by the core supply pads alone. The other
# cells of the ring leave their supply pins open while the grid is drawn,
# and global_connect joins them again afterwards.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] || [$master getName] in {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  foreach pin {vdd vss} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      $iterm disconnect
    }
  }
}

# Metal1 rails under the rows, TopMetal1 straps down and TopMetal2 straps
# across, hung on a ring of both top metals that only the core supply pads feed.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# MACRO GRID

# The SRAMs bring their supplies up on Metal4 only, so Metal5 straps across
# each macro join those pins to the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells $macro_masters -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# PAD LINKS

# pdngen joins the east and west supply pads to the ring but not the north
# and south ones, so those get straps of their own, which a second pass of
# pdngen joins to the ring with vias. Inside a pad the rail
# nearest the core is vss on TopMetal1 and vdd on Metal3, so each strap uses
# the layer on which its own rail comes first.
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set half_strap [expr {round(8.0 * $dbu)}]
set slide [expr {round(30.0 * $dbu)}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    set net [$block findNet VDD]
    set layer Metal3
  } elseif {$master eq "sg13g2_IOPadVss"} {
    set net [$block findNet VSS]
    set layer TopMetal1
  } else {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] > [$core yMax]} {
    set low [expr {[$core yMax] + round($ring_offset * $dbu)}]
    set high [expr {[$box yMin] + round(20.0 * $dbu)}]
  } elseif {[$box yMax] < [$core yMin]} {
    set low [expr {[$box yMax] - round(20.0 * $dbu)}]
    set high [expr {[$core yMin] - round($ring_offset * $dbu)}]
  } else {
    continue
  }

  # Slide the strap within the pad until it clears the core straps of the
  # other net, which run on through the ring.
  set blocked {}
  foreach other {VDD VSS} {
    if {$other eq [$net getName]} continue
    foreach wire [[$block findNet $other] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
        if {[$shape yMax] < $low || [$shape yMin] > $high} continue
        lappend blocked [list [$shape xMin] [$shape xMax]]
      }
    }
  }
  set spacing [expr {round(4.0 * $dbu)}]
  for {set shift 0} {$shift <= $slide} {set shift [expr {$shift > 0 ? -$shift : -$shift + $dbu}]} {
    set left [expr {$centre + $shift - $half_strap}]
    set right [expr {$centre + $shift + $half_strap}]
    set clear 1
    foreach span $blocked {
      if {$left < [lindex $span 1] + $spacing && $right > [lindex $span 0] - $spacing} {
        set clear 0
        break
      }
    }
    if {$clear} break
  }
  if {!$clear} {
    error "no room for a supply strap at [$inst getName]"
  }

  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer $layer] \
    $left $low $right $high STRIPE
}

# The supply pads and their bond pads join their own TopMetal1 and
# TopMetal2 pins with vias on another pitch, which pdngen's arrays over the
# same pins would break. Those pins leave the nets while the links are
# joined and come back afterwards.
set pad_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] && [$master getType] ne "COVER"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    lappend pad_pins [list $iterm $net]
    $iterm disconnect
  }
}

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name pad_links -existing
add_pdn_connect -grid pad_links -layers {Metal3 TopMetal2}
add_pdn_connect -grid pad_links -layers {TopMetal1 TopMetal2}

pdngen
foreach pin $pad_pins {
  lassign $pin iterm net
  $iterm connect $net
}
global_connect

write_db $out/pdn.odb
