# Picture of a level's clock nets, a colour for each clock, over a faint placement
source $::env(FLOW_SCRIPTS)/load.tcl
read_stage $::env(IMAGE_STAGE)

set folder [expr {[info exists ::env(IMAGE_FOLDER)] ? $::env(IMAGE_FOLDER) : $::env(FLOW_BUILD)}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}]
set image $folder/$::env(DESIGN_NAME)_$::env(IMAGE_NAME).png
file mkdir $folder

# GUI highlight groups and their colours, taken by the clocks in the order of the constraints
set palette {1 #ffff00 2 #00ffff 4 #ff4040 3 #ff00ff 7 #7070ff}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
if {[llength $clocks] == 0 || [llength $clocks] > [llength $palette] / 2} {
  error "Image: [llength $clocks] clocks, where 1 to [expr {[llength $palette] / 2}] can be drawn"
}

# Each clock net belongs to the clock that the timer sees on its first pin. Only the nets
# that span a fifth of the die height or more are highlighted. The short nets of the leaf
# clusters keep a faint layer colour, since at this scale they would hide the long ones.
set block [ord::get_db_block]
set long_net [expr {[[$block getDieArea] dy] / 5}]
foreach clock $clocks {
  set long_nets($clock) {}
}
set short_nets 0
set unclocked {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  set pin_clocks {}
  if {[llength $iterms] > 0} {
    set pin_clocks [get_property [get_pins [[lindex $iterms 0] getName /]] clocks]
  }
  set box [$net getTermBBox]
  if {[llength $pin_clocks] == 0} {
    lappend unclocked [$net getName]
  } elseif {[$box dx] + [$box dy] >= $long_net} {
    lappend long_nets([get_name [lindex $pin_clocks 0]]) [$net getName]
  } else {
    incr short_nets
  }
}
foreach clock $clocks {
  puts "Image: clock $clock, [llength $long_nets($clock)] long nets"
}
puts "Image: $short_nets short clock nets"
if {[llength $unclocked] > 0} {
  puts "Image: [llength $unclocked] clock nets that no clock reaches, drawn as short nets: [lrange $unclocked 0 9]"
}

# Framing in microns: the die, a margin and a legend strip below
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($micron)}]
set die_bottom [expr {[$die yMin] / double($micron)}]
set die_right [expr {[$die xMax] / double($micron)}]
set die_top [expr {[$die yMax] / double($micron)}]
set pixel [expr {($die_right - $die_left) / ($width - 40)}]
# The quarter pixel keeps the saved width from rounding down to one pixel short
set margin [expr {20.25 * $pixel}]
set legend_height [expr {30 * $pixel}]
set legend_y [expr {$die_bottom - $margin - $legend_height / 2}]
set area [list [expr {$die_left - $margin}] [expr {$die_bottom - $margin - $legend_height}] \
  [expr {$die_right + $margin}] [expr {$die_top + $margin}]]

# Macros and partitions, and a label size at which the narrowest holds about ten characters
set blocks {}
set narrowest [expr {$die_right - $die_left}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend blocks $inst
    set narrowest [expr {min($narrowest, [[$inst getBBox] getDX] / double($micron))}]
  }
}
set label_size [expr {max(8, min(14, int(0.12 * $narrowest / $pixel)))}]

gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # Short clock nets in faint blue
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/*" color "#4070ff50"
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true

  set x $die_left
  foreach clock $clocks {group color} $palette {
    if {$clock eq ""} {
      break
    }
    foreach name $long_nets($clock) {
      gui::highlight_net $name $group
    }
    add_label -position [list $x $legend_y] -anchor "left center" -color $color -size $label_size $clock
    set x [expr {$x + ($die_right - $die_left) / 8}]
  }
  add_label -position [list $x $legend_y] -anchor "left center" -color #4070ff -size $label_size "short clock nets"

  # SRAMs by their wrapper's name, partitions by instance
  foreach inst $blocks {
    set path [split [$inst getName] .]
    set text [lindex $path end]
    if {[[$inst getMaster] getName] eq $::env(SRAM)} {
      set text [lindex $path end-1]
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    add_label -position [list $x $y] -color #c0c0c0 -size $label_size $text
  }

  save_image -area $area -resolution $pixel $image
} false
