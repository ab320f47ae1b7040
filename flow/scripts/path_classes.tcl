# Worst setup paths of a level at the slow corner, in the functional mode, sorted by class: with
# ideal clocks on the placed level, and with the built tree from the clock-tree stage on
source $::env(FLOW_SCRIPTS)/load.tcl
set stage $::env(TIMING_STAGE)
if {$stage ni {3_1_global_place 3_2_scan_stitch 3_3_detail_place}} {
  set ::clock_tree_built 1
}
read_stage $stage sdc/$::env(DESIGN_NAME)/func.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set partition_master [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : ""}]
set strip_length 1000.0

# Place of a pin or port, in um
proc pin_place {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set bterm [$::block findBTerm $name]
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_IHPSG13_* $master]} {
    return sram
  }
  if {$master eq $::partition_master} {
    return partition
  }
  return cell
}

# A path's class from the kinds of its two ends, SRAM first, then ports, then partitions
proc path_class {from to distance} {
  if {"sram" in [list $from $to]} {
    return "SRAM access"
  }
  if {"port" in [list $from $to]} {
    return "ports"
  }
  if {"partition" in [list $from $to]} {
    return [expr {$from eq "partition" ? "partition to top" : "top to partition"}]
  }
  if {$::partition_master eq ""} {
    return "inside the partition"
  }
  return [expr {$distance > $::strip_length ? "across the strip" : "top logic, local"}]
}

set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
set classes {}
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  lassign [pin_place $start] x0 y0
  lassign [pin_place $end] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set class [path_class [pin_kind $start] [pin_kind $end] $distance]
  dict lappend classes $class [list $slack [get_full_name $start] [get_full_name $end] $distance]
}

set report $::env(FLOW_BUILD)/reports/paths_$stage.txt
set out [open $report w]
puts $out "== $::env(DESIGN_NAME) func, slow corner, $stage, worst setup path of each of [llength $paths] endpoints"
puts $out [format "%-22s %9s %9s %9s" class endpoints failing "worst ns"]
foreach class [lsort [dict keys $classes]] {
  set entries [dict get $classes $class]
  set failing 0
  foreach entry $entries {
    if {[lindex $entry 0] < 0} {
      incr failing
    }
  }
  puts $out [format "%-22s %9d %9d %9.3f" $class [llength $entries] $failing [lindex $entries 0 0]]
}
foreach class [lsort [dict keys $classes]] {
  puts $out "\n$class: the ten worst endpoints (slack ns, distance um, start, end)"
  foreach entry [lrange [dict get $classes $class] 0 9] {
    lassign $entry slack start end distance
    puts $out [format "  %8.3f %7.0f  %s -> %s" $slack $distance $start $end]
  }
}
close $out
puts "Wrote $report"
