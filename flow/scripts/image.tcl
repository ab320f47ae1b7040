# Layout picture of a level: standard cells by kind, SRAMs, partitions, clock nets and a faint supply grid
source $::env(FLOW_SCRIPTS)/load.tcl
read_stage $::env(IMAGE_STAGE)

set folder [expr {[info exists ::env(IMAGE_FOLDER)] ? $::env(IMAGE_FOLDER) : $::env(FLOW_BUILD)}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}]
set image $folder/$::env(DESIGN_NAME)_$::env(IMAGE_NAME).png
file mkdir $folder

# Cells by kind. A clock cell drives a clock net: a tree buffer, clock gate or clock mux.
set block [ord::get_db_block]
set logic {}
set registers {}
set clock_cells {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend blocks $inst
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set kind logic
  if {[$master isSequential]} {
    set kind registers
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set kind clock_cells
    }
  }
  lappend $kind [$inst getName]
}

# Routed clock nets only, since before routing the GUI draws a highlighted net as flight lines
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    lappend clock_nets [$net getName]
  }
}
puts "Image: [llength $logic] logic cells, [llength $registers] registers, [llength $clock_cells] clock cells,\
  [llength $clock_nets] routed clock nets, [llength $blocks] macros and partitions"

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

# Label size: the narrowest macro holds about ten characters
set narrowest [expr {$die_right - $die_left}]
foreach inst $blocks {
  set narrowest [expr {min($narrowest, [[$inst getBBox] getDX] / double($micron))}]
}
set label_size [expr {max(8, min(14, int(0.12 * $narrowest / $pixel)))}]

# GUI highlight groups: 1 yellow, 2 cyan, 5 dark green, 7 blue
set legend {
  logic #00a000
  registers #00ffff
  {clock tree} #ffff00
  SRAM #7070ff
}

gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Shape Types/*" visible true

  # Supply grid, faint, without the Metal1 rails of every row
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/Metal1" visible false
  gui::set_display_controls "Layers/*" color "#a0a0a040"
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true

  foreach name $logic {
    gui::highlight_inst $name 5
  }
  foreach name $registers {
    gui::highlight_inst $name 2
  }
  foreach name $clock_cells {
    gui::highlight_inst $name 1
  }
  foreach name $clock_nets {
    gui::highlight_net $name 1
  }

  # SRAMs by their wrapper's name, partitions by instance and module
  foreach inst $blocks {
    set master [[$inst getMaster] getName]
    set path [split [$inst getName] .]
    if {$master eq $::env(SRAM)} {
      gui::highlight_inst [$inst getName] 7
      set text [lindex $path end-1]
    } else {
      set text "[lindex $path end] ($master)"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    add_label -position [list $x $y] -color white -size $label_size $text
  }

  set x $die_left
  foreach {text color} $legend {
    add_label -position [list $x $legend_y] -anchor "left center" -color $color -size $label_size $text
    set x [expr {$x + ($die_right - $die_left) / 8}]
  }

  save_image -area $area -resolution $pixel $image
} false
