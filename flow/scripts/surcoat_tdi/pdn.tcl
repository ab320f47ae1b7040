# Top grid: Metal1 rails and TopMetal1 straps in the strip, TopMetal2 straps across the die joined
# to the partitions' TopMetal1 pins, Metal5 straps across the realignment SRAMs, and six supply
# taps per rail on TopMetal2, three on each long edge, where TopMetal1 pairs run down the channels.
# Each tap joins the TopMetal2 straps of its rail by a TopMetal2 spine.
source $::env(FLOW_SCRIPTS)/load.tcl
read_stage 2_4_scan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set partition [$db findMaster $::env(PARTITION)]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set channel [expr {floor($::env(PARTITION_CHANNEL) / 0.48) * 0.48}]

# TopMetal1 pairs at a fraction of the partition pitch, so that one pair runs down the middle of each channel
set top_width $::env(TOP_STRAP_WIDTH)
set pair_spacing [expr {$channel / 2 - $top_width}]
set pair_pitch [expr {($partition_width + $channel) / $::env(TOP_STRAP_PAIRS)}]
set first_channel [expr {$core_left + $partition_width + $channel / 2}]
set top_offset [expr {fmod($first_channel - $pair_spacing / 2 - $top_width - $core_left, $pair_pitch)}]

# TopMetal2 pairs over the partitions and the strip, VSS below VDD. One pair straddles the
# partitions' middle, where their logic band is and where the drop analysis takes in their
# supply current at one point: the gap between its straps sits on the partitions' centre line.
# pdngen's offset places the centre of the first strap.
set tm2_width $::env(TM2_STRAP_WIDTH)
set tm2_spacing $::env(TM2_STRAP_SPACING)
set tm2_pitch $::env(TM2_STRAP_PITCH)
set partition_top 0
set partition_middle 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition} {
    set box [$inst getBBox]
    set partition_top [expr {max($partition_top, [ord::dbu_to_microns [$box yMax]])}]
    set partition_middle [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set tm2_offset [expr {fmod($partition_middle - $tm2_spacing / 2 - $tm2_width / 2 - $core_bottom, $tm2_pitch)}]

# A narrower pair along the port buffer rows above the partitions, whose short TopMetal1 straps
# have nothing else to join. Neighbours stay 6 um apart, clear of TM2.bR.
set north_width $::env(NORTH_STRAP_WIDTH)
set north_bottom [expr {$partition_top + 3.0}]
set north_offset [expr {$north_bottom + $north_width / 2 - $core_bottom}]
set tm2_last [expr {$north_bottom - 6.0 - 2 * $tm2_width - $tm2_spacing}]
set tm2_count [expr {int(floor(($tm2_last + $tm2_width / 2 - $core_bottom - $tm2_offset) / $tm2_pitch)) + 1}]

# Standard cells, the strip and the straps over the partitions
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $pair_pitch -spacing $pair_spacing \
  -offset $top_offset -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -spacing $tm2_spacing -offset $tm2_offset \
  -number_of_straps $tm2_count -starts_with GROUND
add_pdn_stripe -grid core -layer TopMetal2 -width $north_width -pitch $tm2_pitch -spacing 6.0 -offset $north_offset \
  -number_of_straps 1 -starts_with GROUND
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions: the TopMetal2 straps above run on over them and join their TopMetal1 supply pins.
# The halo keeps the top's own TopMetal1 straps clear of those pins.
define_pdn_grid -name partition -macro -cells $::env(PARTITION) -voltage_domains CORE -halo 2
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Realignment SRAMs, as in the partition
set sram_width $::env(SRAM_STRAP_WIDTH)
set sram_pitch $::env(SRAM_STRAP_PITCH)
define_pdn_grid -name sram -macro -cells $::env(SRAM) -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_width -pitch $sram_pitch \
  -spacing [expr {$sram_pitch / 2 - $sram_width}] -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# Supply taps: a TopMetal2 pad over the end of each channel pair's TopMetal1 strap, on the north and
# south edges, joined to the strap below. These pads are the only supply pins of the top.
set tech [$db getTech]
set tm2 [$tech findLayer TopMetal2]
set via [$tech findVia TopVia2EWNS]
set tap_width $::env(TAP_WIDTH)
set tap_length $::env(TAP_LENGTH)
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]

proc add_tap {net_name x_centre y_edge direction} {
  global block tm2 via tap_width tap_length
  set net [$block findNet $net_name]
  set x1 [expr {$x_centre - $tap_width / 2}]
  set x2 [expr {$x_centre + $tap_width / 2}]
  set y1 [expr {min($y_edge, $y_edge + $direction * $tap_length)}]
  set y2 [expr {max($y_edge, $y_edge + $direction * $tap_length)}]
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $tm2 [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2] STRIPE
  for {set row 0} {$row < 3} {incr row} {
    foreach dx {-0.98 0.98} {
      set y [expr {$y1 + 1.5 + $row * 1.96}]
      odb::dbSBox_create $wire $via [ord::microns_to_dbu [expr {$x_centre + $dx}]] [ord::microns_to_dbu $y] STRIPE
    }
  }
  set pin [odb::dbBPin_create [$block findBTerm $net_name]]
  odb::dbBox_create $pin $tm2 [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  $pin setPlacementStatus FIRM
}

# Supply ports, which pdngen was told not to make
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {[$block findBTerm $net_name] eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
    $term setSigType [$net getSigType]
    $term setIoType INOUT
  }
}

# Channels between neighbouring partitions, and the TopMetal1 strap of each rail inside them
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition} {
    lappend slice_boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set slice_boxes [lsort -integer -index 0 $slice_boxes]
set tm1 [$tech findLayer TopMetal1]
for {set k 1} {$k < [llength $slice_boxes]} {incr k} {
  set channel_start [lindex $slice_boxes $k-1 1]
  set channel_end [lindex $slice_boxes $k 0]
  foreach net_name {VDD VSS} {
    set strap ""
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $tm1} continue
        if {[$box xMin] >= $channel_start && [$box xMax] <= $channel_end && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
          set strap $box
        }
      }
    }
    if {$strap eq ""} {
      error "no $net_name strap on TopMetal1 runs the length of channel $k"
    }
    set x [ord::dbu_to_microns [expr {([$strap xMin] + [$strap xMax]) / 2}]]
    add_tap $net_name $x 0.0 1
    add_tap $net_name $x $die_top -1
  }
}

# Spines: a TopMetal2 bar from each tap along its channel, through the first straps of its rail.
# The two rails' taps of a channel sit 15 um apart, so each spine keeps 4 um on the side of the
# other rail's tap and widens away from it. The other rail's straps that it crosses are cut,
# with their vias under the cut.
set spine_width [ord::microns_to_dbu $::env(SPINE_WIDTH)]
set spine_inner [ord::microns_to_dbu 4.0]
set spine_gap [ord::microns_to_dbu $::env(SPINE_GAP)]
set spine_straps $::env(SPINE_STRAPS)

proc tm2_straps {net_name} {
  global block tm2
  set boxes {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm2 && [$box getDX] > [$box getDY] && [$box getDX] > 100000} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

proc tap_centres {net_name} {
  global block
  set taps {}
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach pin_box [$pin getBoxes] {
      lappend taps [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMin]]
    }
  }
  return $taps
}

set spines {}
foreach net_name {VDD VSS} other {VSS VDD} {
  foreach tap [tap_centres $net_name] {
    lassign $tap x tap_bottom
    set from_south [expr {$tap_bottom == [$die yMin]}]
    set partner ""
    foreach other_tap [tap_centres $other] {
      lassign $other_tap other_x other_bottom
      if {$other_bottom == $tap_bottom && ($partner eq "" || abs($other_x - $x) < abs($partner - $x))} {
        set partner $other_x
      }
    }
    if {$partner < $x} {
      set x1 [expr {$x - $spine_inner}]
      set x2 [expr {$x1 + $spine_width}]
    } else {
      set x2 [expr {$x + $spine_inner}]
      set x1 [expr {$x2 - $spine_width}]
    }
    set ends {}
    foreach box [tm2_straps $net_name] {
      if {[$box xMin] <= $x && [$box xMax] >= $x} {
        lappend ends [expr {$from_south ? [$box yMax] - [$die yMin] : [$die yMax] - [$box yMin]}]
      }
    }
    set reach [lindex [lsort -integer $ends] [expr {$spine_straps - 1}]]
    if {$reach eq ""} {
      error "the $net_name tap at [ord::dbu_to_microns $x] um crosses fewer than $spine_straps of its straps"
    }
    if {$from_south} {
      lappend spines $net_name [list $x1 [$die yMin] $x2 [expr {[$die yMin] + $reach}]]
    } else {
      lappend spines $net_name [list $x1 [expr {[$die yMax] - $reach}] $x2 [$die yMax]]
    }
  }
}

foreach {net_name box} $spines {
  lassign $box x1 y1 x2 y2
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  odb::dbSBox_create [odb::dbSWire_create [$block findNet $net_name] ROUTED] $tm2 $x1 $y1 $x2 $y2 STRIPE
  foreach strap [tm2_straps $other] {
    if {[$strap xMin] >= $x1 || [$strap xMax] <= $x2 || [$strap yMax] <= $y1 || [$strap yMin] >= $y2} continue
    set wire [$strap getSWire]
    lassign [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]] sx1 sy1 sx2 sy2
    odb::dbSBox_destroy $strap
    odb::dbSBox_create $wire $tm2 $sx1 $sy1 [expr {$x1 - $spine_gap}] $sy2 STRIPE
    odb::dbSBox_create $wire $tm2 [expr {$x2 + $spine_gap}] $sy1 $sx2 $sy2 STRIPE
    foreach other_wire [[$block findNet $other] getSWires] {
      foreach via [$other_wire getWires] {
        if {[$via isVia] && [$via xMax] > $x1 - $spine_gap && [$via xMin] < $x2 + $spine_gap
            && [$via yMax] > $sy1 && [$via yMin] < $sy2} {
          odb::dbSBox_destroy $via
        }
      }
    }
  }
}

write_db $::env(FLOW_BUILD)/2_5_pdn.odb
