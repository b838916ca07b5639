source flow/settings.tcl
read_db $out/macros.odb

set db [ord::get_db]
set block [ord::get_db_block]

# The internal scan enable (scan_en AND test_mode) drives the test enable
# of every clock gate, and the RTL names it scan_enable.
set scan_enable ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set scan_enable [[$inst findITerm SCE] getNet]
    break
  }
}
if {$scan_enable eq ""} {
  foreach net [$block getNets] {
    if {[string match *scan_enable [$net getName]]} {
      set scan_enable $net
      break
    }
  }
}
if {$scan_enable eq ""} {
  error "neither a clock gate nor a net shows the internal scan enable"
}

# SWAP

# Every flop becomes its scan twin before placement, so that placement and
# sizing see the final cells. The twin has two more pins, so it is made anew
# under the same name and takes over the nets. Scan data stays open until the
# chains are stitched by location.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $scan_swap [$master getName]]} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_swap [$master getName]]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops"

global_connect
write_db $out/scan_swap.odb
