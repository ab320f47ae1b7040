# The ring domain in test mode, sourced by the clock tree stage once the tree is built and timed.
#
# In test mode the test clock mux clocks the ring node from clk. The tree builder takes the mux's
# clk input for a sink and balances it with the registers, so the ring node's registers came
# 3.5 ns after the core registers' mean arrival in shift (the ring tree below the mux adds its
# own insertion). The ring node's registers are port registers in shift and capture, so the mux's
# clk input is moved up the core tree, to the net whose arrival puts them at the core
# registers' mean. The ring ports keep their budget against ring_clk's pin in every mode, and
# in test mode a port path then ends on a register clocked that mean arrival after the pin: each
# ring input gets a delay line long enough for hold in shift at both corners.

set block [ord::get_db_block]
set mux [$block findInst $::env(TEST_CLOCK_MUX)]
if {$mux eq "NULL"} {
  error "test clock mux $::env(TEST_CLOCK_MUX) not found"
}
set mux_clk [$mux findITerm $::env(TEST_CLOCK_MUX_CLK)]
set mux_ring [$mux findITerm $::env(TEST_CLOCK_MUX_RING)]
set mux_out [$mux findITerm $::env(TEST_CLOCK_MUX_OUT)]
set ::mux_name [$mux getName]
set mux_name $::mux_name

proc pin_arrival {name} {
  set pin [get_pins $name]
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "no clock arrival at $name"
  }
  return $value
}

# Root of a register's clock pin, through buffers, inverters and clock gates
proc clock_root {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst getName] eq $::mux_name} {
      return mux
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|clkbuf|inv|clkinv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_(lgcp|slgcp)} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Mean arrival at the core's and at the ring node's registers, at the slow corner
set core {}
set ring {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
    continue
  }
  set pin [$inst findITerm CLK]
  set root [clock_root $pin]
  set name "[$inst getName]/CLK"
  if {$root eq "clk"} {
    lappend core [pin_arrival $name]
  } elseif {$root eq "mux"} {
    lappend ring [pin_arrival $name]
  }
}
if {![llength $core] || ![llength $ring]} {
  error "found [llength $core] core and [llength $ring] ring registers"
}
set core_mean [expr {[tcl::mathop::+ {*}$core] / [llength $core]}]
set ring_mean [expr {[tcl::mathop::+ {*}$ring] / [llength $ring]}]
set mux_ring_arrival [pin_arrival "$mux_name/[[$mux_ring getMTerm] getName]"]
set mux_clk_arrival [pin_arrival "$mux_name/[[$mux_clk getMTerm] getName]"]
# The ring registers sit this far behind the mux's ring input; from the clk input it is the same
set below [expr {$ring_mean - $mux_ring_arrival}]
set target [expr {$core_mean - $below}]
puts [format "Test clock mux: core registers at %.3f ns, ring registers %.3f ns behind the mux input, clk input at %.3f ns, target %.3f ns" \
  $core_mean $below $mux_clk_arrival $target]

# Nets up the core tree from the mux's clk input, through buffers, with their drivers' arrival
set candidates {}
set net [$mux_clk getNet]
while {1} {
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq ""} {
    if {[llength [$net getBTerms]]} {
      lappend candidates [list $net 0.0]
    }
    break
  }
  set inst [$driver getInst]
  lappend candidates [list $net [pin_arrival "[$inst getName]/[[$driver getMTerm] getName]"]]
  if {![regexp {^sg13g2_(buf|clkbuf)} [[$inst getMaster] getName]]} {
    break
  }
  set net [[$inst findITerm A] getNet]
}
set best ""
set best_gap ""
foreach candidate $candidates {
  lassign $candidate net arrival
  set gap [expr {abs($arrival - $target)}]
  if {$best eq "" || $gap < $best_gap} {
    set best $net
    set best_gap $gap
  }
}
set old_net [$mux_clk getNet]
set old_name [$old_net getName]
if {$best ne $old_net} {
  $mux_clk disconnect
  $mux_clk connect $best
  # Buffers that served the mux alone go
  set old $old_net
  set removed 0
  while {$old ne $best} {
    set driver ""
    set loads 0
    foreach term [$old getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} {
      break
    }
    set up [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    incr removed
    set old $up
  }
  puts "Test clock mux: clk input moved from $old_name to [$best getName], $removed buffers removed"
} else {
  puts "Test clock mux: clk input stays on $old_name"
}

# Delay lines on the ring inputs, between each port and its loads, beside the port
set delay_master [[ord::get_db] findMaster $::env(TEST_HOLD_DELAY_CELL)]
set core_area [$block getCoreArea]
set lines 0
foreach pattern $::env(TEST_HOLD_DELAY_PORTS) {
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_area xMin]), [$core_area xMax] - 5000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_area yMin]), [$core_area yMax] - 5000)}]
    set data $net
    for {set index 0} {$index < $::env(TEST_HOLD_DELAY_LENGTH)} {incr index} {
      set cell [odb::dbInst_create $block $delay_master "test_hold_${lines}_$index"]
      [$cell findITerm A] connect $data
      set data [odb::dbNet_create $block "test_hold_${lines}_${index}_net"]
      [$cell findITerm X] connect $data
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    foreach load $loads {
      $load disconnect
      $load connect $data
    }
    incr lines
  }
}
puts "Test hold delay lines: $lines of $::env(TEST_HOLD_DELAY_LENGTH) $::env(TEST_HOLD_DELAY_CELL)"
if {!$lines} {
  error "TEST_HOLD_DELAY_PORTS matched no input"
}
global_connect
