# Clock branch balance, shared by both levels. A branch is delayed at its root by pad buffers
# until its registers' mean arrival is within one pad step of the latest branch of its group.

set ::dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ::pad_buffer sg13g2_buf_2
set ::gate_pattern sg13g2_*lgcp*

# A buf_2 adds about 0.1 ns at the slow corner, so an early branch gets one for every whole
# 0.1 ns that it is early, and none overtakes the latest
set ::pad_delay 0.1
set ::pad_rounds 12
set ::pad_count 0

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc load_terms {net} {
  return [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
}

proc input_term {inst} {
  foreach name {A CLK} {
    set term [$inst findITerm $name]
    if {$term ne "NULL"} {
      return $term
    }
  }
  error "[$inst getName] has no clock input"
}

# The cell that drives a cell's clock input, or "" at a port
proc clock_driver {inst} {
  foreach term [[[input_term $inst] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Clock pins of the registers below a cell, through buffers and clock gates
proc branch_sinks {inst} {
  set pins {}
  set nets [list [[output_term $inst] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [load_terms $net] {
      set load [$term getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || [string match $::gate_pattern $master]} {
        # the builder's dummy loads have no output net
        set output [output_term $load]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {![[$load getMaster] isBlock]} {
        lappend pins [get_pins [$load getName]/[[$term getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc pad_before {inst name} {
  lassign [$inst getLocation] x y
  set term [input_term $inst]
  insert_buffer -buffer_cell $::pad_buffer -load_pins [get_pins [$inst getName]/[[$term getMTerm] getName]] \
    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
    -buffer_name $name -net_name ${name}_net
}

# Branches end within the tolerance of the latest: one that is early by more gets a pad for
# the excess and one for each further pad delay
proc balance {label roots {tolerance 0.1}} {
  set sinks {}
  foreach root $roots {
    dict set sinks $root [branch_sinks $root]
  }
  for {set round 1} {$round <= $::pad_rounds} {incr round} {
    estimate_parasitics -placement
    set means {}
    foreach root $roots {
      dict set means $root [mean_arrival [dict get $sinks $root]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set padded 0
    foreach root $roots {
      set gap [expr {$latest - [dict get $means $root]}]
      if {$round == 1 && $label ne "clock_leaf"} {
        puts [format "%s %s: %d registers, mean %.3f ns" $label [$root getName] [llength [dict get $sinks $root]] [dict get $means $root]]
      }
      if {$gap >= $tolerance} {
        set pads [expr {int(($gap - $tolerance) / $::pad_delay) + 1}]
        for {set count 0} {$count < $pads} {incr count} {
          pad_before $root ${label}_pad_[incr ::pad_count]
        }
        incr padded $pads
      }
    }
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    puts [format "%s round %d: %d branches, means %.3f to %.3f ns, %d buffers added" $label $round \
      [llength $roots] $earliest $latest $padded]
    if {!$padded} {
      return
    }
  }
  error "$label branches not balanced after $::pad_rounds rounds"
}

# Mean location of the cells of a list of pins, in microns
proc pins_centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  return [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]]
}

# Registers that the builder hung on a branch node beside its buffers go behind a leaf buffer of
# their own, since they would otherwise arrive a whole level early
proc split_branch_registers {pattern} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set split 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![is_buffer $inst]} {
      continue
    }
    set pins {}
    set buffers 0
    foreach term [load_terms [[output_term $inst] getNet]] {
      set load [$term getInst]
      if {[is_buffer $load]} {
        incr buffers
      } elseif {![[$load getMaster] isBlock] && ![string match $::gate_pattern [[$load getMaster] getName]]} {
        lappend pins [get_pins [$load getName]/[[$term getMTerm] getName]]
      }
    }
    if {$buffers && [llength $pins]} {
      insert_buffer -buffer_cell $::env(CLOCK_LEAF_BUFFER) -load_pins $pins -location [pins_centroid $pins] \
        -buffer_name clkbuf_split_[incr split] -net_name clknet_split_$split
    }
  }
  puts "Registers beside branch buffers moved behind $split leaf buffers"
}

# The builder's own buffers, the ones its trees are made of
proc is_builder_buffer {inst} {
  return [expr {[is_buffer $inst] && [regexp {^(clkbuf|delaybuf)_} [$inst getName]]}]
}

# Leaves of the builder's trees (its buffers that drive registers alone) aligned within each
# tree, a tree being everything that the builder hung below one cell or one port. Returns the
# top buffer of each tree that hangs on a port.
proc balance_leaves {tolerance} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set trees [dict create]
  set port_trees {}
  foreach inst [$block getInsts] {
    if {![is_builder_buffer $inst]} {
      continue
    }
    set leaf 1
    foreach term [load_terms [[output_term $inst] getNet]] {
      set load [$term getInst]
      if {[is_buffer $load] || [[$load getMaster] isBlock] || [string match $::gate_pattern [[$load getMaster] getName]]} {
        set leaf 0
      }
    }
    if {!$leaf || ![llength [branch_sinks $inst]]} {
      continue
    }
    set up $inst
    while {[set driver [clock_driver $up]] ne "" && [is_builder_buffer $driver]} {
      set up $driver
    }
    if {$driver eq ""} {
      dict lappend trees $up $inst
      lappend port_trees $up
    } else {
      dict lappend trees $driver $inst
    }
  }
  dict for {tree leaves} $trees {
    if {[llength $leaves] > 1} {
      balance clock_leaf $leaves $tolerance
    }
  }
  return [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $port_trees]
}

# A buffer of the builder's that drives more than the fanout limit hands its loads, split by
# location, to new buffers of the branch size. With a buffer every 300 um, the builder drove the
# 16 leaves of each small gated tree straight from its root.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set split 0
  foreach inst [$block getInsts] {
    if {![is_builder_buffer $inst]} {
      continue
    }
    set loads [load_terms [[output_term $inst] getNet]]
    if {[llength $loads] <= $limit} {
      continue
    }
    set placed {}
    foreach term $loads {
      lassign [[$term getInst] getLocation] x y
      lappend placed [list $x $y [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]]
    }
    set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    set placed [lsort -integer -index 0 $placed]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
      set pins [lmap entry [lrange $placed $first [expr {$first + $size - 1}]] {lindex $entry 2}]
      insert_buffer -buffer_cell $::env(CLOCK_BRANCH_BUFFER) -load_pins $pins -location [pins_centroid $pins] \
        -buffer_name clkbuf_fanout_[incr split] -net_name clknet_fanout_$split
    }
  }
  puts "Clock buffers over a fanout of $limit: $split buffers added"
}

# Each SRAM's clock pins (A_CLK, A_BIST_CLK) behind a buffer of their own, placed at the first pin
# of each net that they are on. The net that they are handed up to can run a few hundred um to
# the SRAM, and its slew there reached 198 ps at the slow corner in the trial partition at
# 8.695 ns (run 125). The two pins are usually on one net; where the tree left them on two, each
# net gets its own buffer.
proc buffer_sram_clocks {master buffer} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set groups [dict create]
    foreach name {A_CLK A_BIST_CLK} {
      set term [$inst findITerm $name]
      dict lappend groups [[$term getNet] getName] $term
    }
    dict for {net terms} $groups {
      set box [[lindex $terms 0] getBBox]
      set place [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}]]
      set pins [lmap term $terms {get_pins [$inst getName]/[[$term getMTerm] getName]}]
      incr count
      insert_buffer -buffer_cell $buffer -load_pins $pins -location $place \
        -buffer_name sram_clkbuf_$count -net_name sram_clknet_$count
    }
  }
  puts "SRAM clock pins behind $count buffers of their own"
}
