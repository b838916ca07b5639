source flow/settings.tcl
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
set stage global_route
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
# A routed layout may be read from elsewhere as DEF, such as sign-off's
# copy, with the parasitics of its slow corner: STUDY_DEF and STUDY_SPEF.
if {[info exists ::env(STUDY_DEF)]} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $::env(STUDY_DEF)
} else {
  read_db $out/$stage.odb
}
set_wire_values

set ::clock_tree_built 1
define_scenes 1

if {[info exists ::env(STUDY_SPEF)]} {
  read_spef $::env(STUDY_SPEF)
} else {
  # The database keeps no global routes, so they are made again, as the
  # stage made them, for the wire estimate.
  set_routing_layers -signal $bottom_routing_layer-$top_routing_layer -clock $bottom_routing_layer-$top_routing_layer
  foreach {layer share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
  global_route
  estimate_parasitics -global_routing
  write_def $out/$stage.def
}
report_scenes $stage

# CLASSES

# Each setup endpoint within the margin falls in one class: a read from a
# macro, a write into a macro, a port, a path from a tap memory's read
# register, or logic, counted by the unit that holds its endpoint.
set margin 2.5
if {[info exists ::env(MARGIN)]} {
  set margin $::env(MARGIN)
}

proc macro_pin {pin} {
  set instance [get_cells -quiet -of_objects $pin]
  if {$instance eq ""} {
    return 0
  }
  return [expr {[get_property $instance ref_name] in $::macro_masters}]
}

proc unit_of {name} {
  if {[string match u_core.* $name]} {
    return [lindex [split $name ./] 1]
  }
  return [lindex [split $name ./] 0]
}

proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port] || [get_property $end is_port]} {
    return port
  }
  if {[macro_pin $start]} {
    return "macro_read [unit_of [get_full_name $start]]"
  }
  if {[macro_pin $end]} {
    return "macro_input [unit_of [get_full_name $end]]"
  }
  # The tap memories' read registers feed the lanes from the macro edge.
  if {[string match "u_core.u_ram_tap?.u_ports.*rdata*" [get_full_name [get_cells -of_objects $start]]]} {
    return "tap_read [unit_of [get_full_name $end]]"
  }
  return "logic [unit_of [get_full_name $end]]"
}

foreach mode {func bist} {
  set scene ${mode}_slow
  set paths [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
  set classes {}
  set failing 0
  foreach path $paths {
    set class [path_class $path]
    set slack [get_property $path slack]
    if {![dict exists $classes $class]} {
      dict set classes $class [list $slack 0 0 0.0 $path]
    }
    lassign [dict get $classes $class] worst near count total first
    incr near
    if {$slack < 0} {
      incr count
      incr failing
      set total [expr {$total + $slack}]
    }
    dict set classes $class [list $worst $near $count $total $first]
  }
  puts [format "classes %s: %d failing endpoints, %d within %.2f ns" $scene $failing [llength $paths] $margin]
  foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] worst near count total first
    puts [format "class %-9s %-34s worst %7.3f ns failing %5d tns %8.3f ns within margin %5d  %s -> %s" $scene $class $worst \
      $count $total $near [get_full_name [get_property $first startpoint]] [get_full_name [get_property $first endpoint]]]
  }

  # Worst path of each class, with slews, loads and wire delays.
  foreach class [lsort [dict keys $classes]] {
    set first [lindex [dict get $classes $class] 4]
    puts "worst path of $scene $class"
    report_checks -scenes $scene -path_delay max -from [get_property $first startpoint] -to [get_property $first endpoint] \
      -fields {slew cap fanout} -digits 3
  }
}

# HOLD

foreach mode $modes {
  set scene ${mode}_fast
  set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts [format "hold %-10s %6d failing endpoints tns %9.3f ns" $scene [llength $paths] $total]
}
