# Timing repair of the functional ECO on its extracted wires. Only the ECO's own cells may be
# resized, and new buffers go only where a path through them misses its margin, so the rest of
# the routed top stays as release 1.1 left it.
source $::env(FLOW_SCRIPTS)/corners.tcl
set ::clock_tree_built 1
set source $::env(ECO_SOURCE)
read_stage_corners $source
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FLOW_BUILD)/${source}_$corner.spef
}
report_corner_slack "ECO routed, before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
global_connect

# Master, place and nets of every cell, to find what the repairs touched
array set before {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# The ECO's cells, as the patch listed them, and their nets may change. Every other cell and
# net is held.
set ours [dict create]
set added_file [open $reports/eco_added.txt]
while {[gets $added_file line] >= 0} {
  dict set ours [lindex [split $line] 0] 1
}
close $added_file
set open_nets [dict create]
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $ours [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set open_nets [[$iterm getNet] getName] 1
      }
    }
  } else {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "ECO repair: [dict size $ours] cells and [dict size $open_nets] nets open to repair"

global_route -start_incremental
# A repair that meets a held cell stops with an error, and the next repair still runs
proc eco_repair {args} {
  if {[catch {{*}$args} message]} {
    puts "ECO repair: [lindex $args 0] stopped: $message"
  }
}
set_dont_use {sg13g2_buf_1 sg13g2_dlygate*}
eco_repair repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
eco_repair repair_timing -setup -setup_margin $::env(ECO_REPAIR_SETUP_MARGIN) -verbose
unset_dont_use sg13g2_dlygate*
eco_repair repair_timing -hold -hold_margin $::env(ECO_REPAIR_HOLD_MARGIN) -verbose

# Hold in scan shift and capture, with the ring node on clk through the test clock mux
set_case_analysis 1 [get_ports test_mode]
eco_repair repair_timing -hold -hold_margin $::env(ECO_REPAIR_HOLD_MARGIN) -verbose
set_case_analysis 0 [get_ports test_mode]

# Hold misses at the inputs of held registers get a delay cell in front of the pin
set holds 0
while {[$block findInst eco_hold_[expr {$holds + 1}]] ne "NULL"} {
  incr holds
}
foreach test_mode {0 1 0 1} {
  set_case_analysis $test_mode [get_ports test_mode]
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                      -slack_max $::env(ECO_REPAIR_HOLD_MARGIN)] {
    lappend misses [get_full_name [get_property $path_end endpoint]]
  }
  foreach name [lsort -unique $misses] {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![$inst isDoNotTouch]} continue
    $inst setDoNotTouch 0
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name eco_hold_[incr holds] \
      -net_name eco_hold_${holds}_net
    $inst setDoNotTouch 1
    puts "ECO repair: delay cell before $name"
  }
}
set_case_analysis 0 [get_ports test_mode]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_corner_slack "ECO repaired on the extracted wires"
foreach object $held {
  $object setDoNotTouch 0
}

# Only new and resized cells move
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on a new, resized, moved or reconnected cell are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation] $nets]} continue
  puts "ECO repair: [expr {[info exists before($name)] ? "changed" : "added"}] $name [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO repair: [dict size $touched] nets routed again"
set routed_file [open $reports/eco_repair_rerouted.txt w]
puts $routed_file [join [lsort [dict keys $touched]] \n]
close $routed_file
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_repair_congestion.rpt

set route_args [list -output_drc $reports/eco_repair_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas -report_file $reports/eco_repair_antennas.rpt]
  puts "ECO repair: antenna round $round, $violations nets over the limit"
  if {$violations == 0} {
    break
  }
  repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin 20
  detailed_route {*}$route_args
}

write_db $::env(FLOW_BUILD)/$::env(ECO_TARGET).odb
