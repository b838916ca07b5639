source scripts/read_layout.tcl
set dbu [expr {double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

# PADS AND CORNERS

# Each I/O cell goes to the side of the die that it lies nearest to.
set pads {}
set corners {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad]} continue
  set box [$inst getBBox]
  if {[string match *Corner* [$master getName]]} {
    lappend corners $inst
    continue
  }
  if {[$master getType] eq "PAD_SPACER"} continue
  set gaps [dict create \
    west [$box xMin] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [$box yMin] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  dict set pads [$inst getName] [dict create inst $inst side $side]
}

# Every port pin lies on the bond pad of one I/O cell, outside the cell on
# its side, so a pin belongs to the nearest cell. A signal pin names its
# port and a supply pin its supply net.
proc box_distance {box x y} {
  set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
  set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
  return [expr {hypot($dx, $dy)}]
}

set faults {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      set nearest ""
      set least inf
      dict for {name pad} $pads {
        set distance [box_distance [[dict get $pad inst] getBBox] $x $y]
        if {$distance < $least} {
          set least $distance
          set nearest $name
        }
      }
      if {[dict exists $pads $nearest label]} {
        lappend faults "$nearest carries both [dict get $pads $nearest label] and [$bterm getName]"
      }
      dict set pads $nearest label [$bterm getName]
      dict set pads $nearest x [expr {$x / $dbu}]
      dict set pads $nearest y [expr {$y / $dbu}]
      dict set pads $nearest kind [expr {[$bterm getSigType] eq "SIGNAL" ? "signal" : "supply"}]
      set bond_size [expr {([$pin_box xMax] - [$pin_box xMin]) / $dbu}]
    }
  }
}

dict for {name pad} $pads {
  if {![dict exists $pad label]} {
    lappend faults "$name has no port pin"
    continue
  }
  if {[dict get $pad kind] eq "signal"} {
    set pad_net [[[dict get $pad inst] findITerm pad] getNet]
    set port_net [[$block findBTerm [dict get $pad label]] getNet]
    if {$pad_net eq "NULL" || [$pad_net getName] ne [$port_net getName]} {
      lappend faults "$name does not drive or receive port [dict get $pad label]"
    }
  }
}

# ORDER ALONG EACH SIDE

# Sides are read west to east or south to north, as the floorplan places them.
set sides {west east north south}
foreach side $sides {
  set axis [expr {$side in {west east} ? "y" : "x"}]
  set on_side [dict filter $pads script {name pad} {
    expr {[dict get $pad side] eq $side}
  }]
  set order [lsort -command [list apply {{axis a b} {
    expr {[dict get $::pads $a $axis] < [dict get $::pads $b $axis] ? -1 : 1}
  }} $axis] [dict keys $on_side]]
  dict set sorted $side $order

  set expected {}
  foreach group [dict get $pad_sides $side] {
    set names [lassign $group kind]
    if {$kind eq "gap"} {
      set names [lrange $names 1 end]
    }
    lappend expected {*}$names
  }
  set found [lmap name $order {dict get $pads $name label}]
  if {$found ne $expected} {
    lappend faults "$side side holds [join $found], the floorplan places [join $expected]"
  }
}

# PIN-OUT

# The sample port on the west, the bit port on the east, the control, test
# and status pins on the north and south, and 24 supply pads.
set signal_counts {west 14 east 11 north 19}
set counts {west 0 east 0 north 0 supply 0}
dict for {name pad} $pads {
  if {[dict get $pad kind] eq "supply"} {
    dict incr counts supply
  } else {
    dict incr counts [string map {south north} [dict get $pad side]]
  }
}
dict for {group count} $signal_counts {
  if {[dict get $counts $group] != $count} {
    lappend faults "[dict get $counts $group] signal pads on $group[expr {$group eq "north" ? " and south" : ""}], against $count"
  }
}
if {[dict get $counts supply] != 24} {
  lappend faults "[dict get $counts supply] supply pads, against 24"
}
if {[dict size $pads] != 68 || [llength $corners] != 4} {
  lappend faults "[dict size $pads] pads and [llength $corners] corners, against 68 and 4"
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "pad list: $fault"
  }
  puts "pad list of $layout: FAIL"
  exit 1
}

# PAD LIST

proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [list $header] {
    lappend lines [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
  }
  lappend lines $rule
  foreach row $rows {
    lappend lines [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

set rows {}
foreach side $sides {
  set index 0
  foreach name [dict get $sorted $side] {
    set pad [dict get $pads $name]
    lappend rows [list $side [incr index] [dict get $pad label] [[[dict get $pad inst] getMaster] getName] $name \
      [format %.1f [dict get $pad x]] [format %.1f [dict get $pad y]]]
  }
}
set corner_rows {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $corners] {
  set box [$inst getBBox]
  lappend corner_rows [list [$inst getName] [[$inst getMaster] getName] \
    [format "%.1f, %.1f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]] \
    [format "%.1f, %.1f" [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]]
}

set output doc/pads.rst
set file [open $output w]
puts $file ".. Generated by scripts/pad_list.tcl (make pads) from the routed layout."
puts $file ".. Do not edit: change the floorplan and generate it again."
puts $file ""
puts $file [format "The die is %.1f x %.1f um. Pads are numbered along each side from its" $die_width $die_height]
puts $file [format "west or south end, and their coordinates are the centres of their %.0f um" $bond_size]
puts $file "bond pads, from the lower-left corner of the die."
puts $file ""
puts $file [table {Side Order {Signal or supply} Cell Instance {X (um)} {Y (um)}} $rows]
puts $file ""
puts $file "The four corner cells close the ring."
puts $file ""
puts $file [table {Instance Cell {Lower left (um)} {Upper right (um)}} $corner_rows]
close $file
puts "pad list: [dict size $pads] pads and [llength $corners] corners written to $output"
