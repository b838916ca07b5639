source flow/settings.tcl
read_db $out/place.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Finds the pad of a port.
proc pad_instance {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no pad on $port"
}

# Gives the net on a pin, made anew where the pin is open.
proc net_of {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# CHAINS

# The scan flops are cut into as many vertical bands of equal count as there
# are chains, west to east, so that chain i runs near scan_in[i] and
# scan_out[i]. Each band is walked in strips of one row height, alternating
# direction, to keep the chain short.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set strip [expr {round(20.0 * $dbu)}]

set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set test_mode_net [[[pad_instance $block test_mode] findITerm p2c] getNet]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set band [lmap flop [lrange $flops $first $last] {
    lassign $flop x y inst
    set row [expr {$y / $strip}]
    list $row [expr {$row % 2 ? -$x : $x}] $inst
  }]
  set order [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $band]] { lindex $flop 2 }]

  # A chain must not end on the first stage of a synchronizer, whose output
  # would then reach a pad unfiltered.
  if {[string match *meta_q* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  # STITCH

  set source [net_of $block [[pad_instance $block "scan_in\[$chain\]"] findITerm p2c]]
  foreach inst $order {
    [$inst findITerm SCD] connect $source
    set source [net_of $block [$inst findITerm Q]]
  }

  # The RTL ties each scan output low, and the interface keeps it low outside
  # test mode. The pad leaves the tie and is driven by the chain's last flop
  # through an AND with test_mode, placed beside that flop.
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $test_mode_net
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm X] connect $gated
  $gate setLocation {*}[[lindex $order end] getLocation]
  $gate setPlacementStatus PLACED
  set pad_pin [[pad_instance $block "scan_out\[$chain\]"] findITerm c2p]
  $pad_pin disconnect
  $pad_pin connect $gated
  puts "chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Ties left with no load are removed.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tielo"} continue
  set net [[$inst findITerm L_LO] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
  }
}

write_db $out/scan_stitch.odb
