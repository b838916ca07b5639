source flow/settings.tcl

set database $out/detail_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set database $::env(CHECK_ODB)
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

# UTILIZATION

# Measured as sign-off does: cells without filler and decap, and macros,
# over the core. Placement must stay under the target and leave room for
# the clock tree and repair, which the settings put at layout_growth. Spares
# and the first repair are already placed, so the plan may read a little
# over the target; 3 points either way are allowed.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![string match *SPACER [$master getType]] && ![string match sg13g2_decap* [$master getName]] && ![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed [expr {($cell_area + $macro_area) / $core_area}]
set planned [expr {($cell_area * $layout_growth + $macro_area) / $core_area}]
puts [format "utilization %.1f%% placed, %.1f%% planned after tree and repair, target %.0f%%" \
  [expr {100 * $placed}] [expr {100 * $planned}] [expr {100 * $utilization}]]
if {$placed > $utilization} {
  fail [format "placed utilization %.1f%% is over the target" [expr {100 * $placed}]]
}
if {abs($planned - $utilization) > 0.03} {
  fail [format "planned utilization %.1f%% is more than 3 points from the target" [expr {100 * $planned}]]
}

# MACROS

# Strips run west to east in the order of the settings, the north one
# upright against the core's top edge and the south one mirrored against its
# bottom edge, with the gaps that the pad nets need.
foreach strip [list $north_strip $south_strip] side {north south} {
  set right ""
  foreach name $strip {
    set inst [find_macro $block $name]
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {$side eq "north" && ($orientation ne "R0" || [$box yMax] != [$core yMax])} {
      fail "$name is $orientation with its top at [microns [$box yMax]], not R0 against the core's top edge"
    }
    if {$side eq "south" && ($orientation ne "MX" || [$box yMin] != [$core yMin])} {
      fail "$name is $orientation with its bottom at [microns [$box yMin]], not MX against the core's bottom edge"
    }
    if {$right ne "" && [microns [expr {[$box xMin] - $right}]] < 40.0} {
      fail "$name lies [microns [expr {[$box xMin] - $right}]] um from its western neighbour, under 40 um"
    }
    set right [$box xMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "$name is not fixed"
    }
  }
}

# KEEP-OUTS

# No cell stands within the halo of a macro or in a gap between two macros.
set keepouts {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {$intruders < 5} {
        puts "  [$inst getName] at ([microns [$box xMin]], [microns [$box yMin]])"
      }
      incr intruders
      break
    }
  }
}
if {$intruders} {
  fail "$intruders cells stand inside macro keep-outs"
}

# PAD SIDES

set die [$block getDieArea]
proc side_of {box} {
  global die
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list [expr {[$die yMax] - $y}] north [expr {$y - [$die yMin]}] south \
    [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
  return [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
}
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
dict for {side groups} $pad_sides {
  set wanted {}
  foreach group $groups {
    foreach name [lrange $group [expr {[lindex $group 0] eq "gap" ? 2 : 1}] end] {
      if {[dict exists $supply_masters $name]} {
        dict incr wanted $name
        continue
      }
      set pad ""
      foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
          set pad [$iterm getInst]
        }
      }
      if {$pad eq ""} {
        fail "port $name has no pad"
      } elseif {[side_of [$pad getBBox]] ne $side} {
        fail "the pad of $name is on the [side_of [$pad getBBox]] side, not $side"
      }
    }
  }
  dict for {kind count} $wanted {
    set found 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq [dict get $supply_masters $kind] && [side_of [$inst getBBox]] eq $side} {
        incr found
      }
    }
    if {$found != $count} {
      fail "$found $kind pads on the $side side, not $count"
    }
  }
}

# SCAN CHAINS

# Each chain is followed from its scan_in pad through scan data and Q to its
# scan_out pad. Chains are balanced to one flop, every scan flop is on one,
# and none ends on a synchronizer's first stage.
proc pad_of {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Outside test mode each scan output must stay low, so the chain's end
# reaches its pad through an AND with test_mode.
proc chain_end {block port test_mode} {
  foreach iterm [[[[pad_of $block $port] findITerm c2p] getNet] getITerms] {
    set gate [$iterm getInst]
    if {[[$gate getMaster] getName] ne "sg13g2_and2_1" || [[$iterm getMTerm] getName] ne "X"} continue
    if {[[$gate findITerm B] getNet] eq $test_mode} {
      return [[$gate findITerm A] getNet]
    }
  }
  return ""
}
set test_mode [[[pad_of $block test_mode] findITerm p2c] getNet]

set lengths {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[[pad_of $block "scan_in\[$chain\]"] findITerm p2c] getNet]
  set end [chain_end $block "scan_out\[$chain\]" $test_mode]
  if {$end eq ""} {
    fail "scan_out\[$chain\] is not gated by test_mode"
  }
  set length 0
  set last ""
  while {$net ne "NULL"} {
    if {$end eq $net} break
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || $length > 100000} {
      fail "chain $chain stops after $length flops"
      set net NULL
      break
    }
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  if {$net ne "NULL" && $last ne "" && [string match *meta_q* [$last getName]]} {
    fail "chain $chain ends on [$last getName], a synchronizer's first stage"
  }
  lappend lengths $length
  incr chained $length
}
set flops 0
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd ne "NULL" && [[$inst findITerm SCE] getNet] ne "NULL" && ![string match spare_* [$inst getName]]} {
    incr flops
  }
}
puts "chains $lengths of $flops scan flops"
if {[llength $lengths] != 4} {
  fail "[llength $lengths] chains, not 4"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths $lengths differ by more than one flop"
}
if {$chained != $flops} {
  fail "$chained flops on chains, $flops scan flops in all"
}

# ROUTING LAYERS

# Signals stay on Metal1 to Metal5, and no placed signal wire is above.
lassign [split $signal_layers -] bottom top
set tech [ord::get_db_tech]
if {[[$tech findLayer $top] getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} {
  fail "the signal layers $signal_layers reach above Metal5"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  foreach layer {TopMetal1 TopMetal2} {
    if {[string first $layer [[$net getWire] getRawWireData]] >= 0} {
      incr high_wires
    }
  }
}
if {$high_wires} {
  fail "$high_wires signal nets have wires above Metal5"
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
