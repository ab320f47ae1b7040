# Picture of the ECO's region on the ECO'd top, with the new cells marked
source $::env(FLOW_SCRIPTS)/load.tcl
read_stage 6_final

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set image $::env(IMAGE_FILE)
file mkdir [file dirname $image]

# New cells as the ECO listed them, registers apart
set added {}
set added_file [open $::env(FLOW_BUILD)/reports/eco_added.txt]
while {[gets $added_file line] >= 0} {
  lappend added [lindex [split $line] 0]
}
close $added_file
set gates {}
set registers {}
set left 1e9
set bottom 1e9
set right -1e9
set top -1e9
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "new cell $name not in the final database"
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    lappend registers $name
  } else {
    lappend gates $name
  }
  set box [$inst getBBox]
  set left [expr {min($left, [$box xMin] / double($micron))}]
  set bottom [expr {min($bottom, [$box yMin] / double($micron))}]
  set right [expr {max($right, [$box xMax] / double($micron))}]
  set top [expr {max($top, [$box yMax] / double($micron))}]
}
puts "Image: [llength $gates] new gates and buffers, [llength $registers] new registers in\
  [format {%.0f %.0f %.0f %.0f} $left $bottom $right $top] um"

# The region of the new registers and the cones beside them. Buffers beside far drivers lie
# outside it and are counted on the picture.
set reg_left 1e9
set reg_bottom 1e9
set reg_right -1e9
set reg_top -1e9
foreach name $registers {
  set box [[$block findInst $name] getBBox]
  set reg_left [expr {min($reg_left, [$box xMin] / double($micron))}]
  set reg_bottom [expr {min($reg_bottom, [$box yMin] / double($micron))}]
  set reg_right [expr {max($reg_right, [$box xMax] / double($micron))}]
  set reg_top [expr {max($reg_top, [$box yMax] / double($micron))}]
}
set margin 150
set area [list [expr {$reg_left - $margin}] [expr {$reg_bottom - $margin}] [expr {$reg_right + $margin}] [expr {$reg_top + $margin}]]
set outside 0
foreach name $gates {
  lassign [[$block findInst $name] getLocation] x y
  set x [expr {$x / double($micron)}]
  set y [expr {$y / double($micron)}]
  if {$x < [lindex $area 0] || $x > [lindex $area 2] || $y < [lindex $area 1] || $y > [lindex $area 3]} {
    incr outside
  }
}
set width 1000
set pixel [expr {([lindex $area 2] - [lindex $area 0]) / $width}]
set left [lindex $area 0]
set bottom [expr {[lindex $area 1] + 20 * $pixel}]

# GUI highlight groups: 0 green, 1 yellow
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/*" color "#a0a0a030"
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  foreach name $gates {
    gui::highlight_inst $name 0
  }
  foreach name $registers {
    gui::highlight_inst $name 1
  }
  add_label -position [list [expr {$left + 10 * $pixel}] $bottom] -anchor "left center" \
    -color "#00ff00" -size 14 "new gates and buffers ($outside more beside far drivers)"
  add_label -position [list [expr {$left + 520 * $pixel}] $bottom] -anchor "left center" \
    -color yellow -size 14 "new LINE_COUNT registers"
  save_image -area $area -resolution $pixel $image
} false
