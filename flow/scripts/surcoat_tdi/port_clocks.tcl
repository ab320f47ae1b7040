# Port registers near the core clock's mean arrival, sourced by the patch round before its repairs.
#
# Sign-off holds every register on a port path to the mean arrival of all the core clock's
# registers: within 0.5 ns in func, capture and mbist, and within 1.2 ns in shift (3% of the
# period or 500 ps, with macros). In every mode the first register of each scan chain is on a
# port path, from its scan input. In run 54 the five worst were chain heads among the SRAM
# capture registers of u_mbist_engine, 0.78 ns after the mean behind a long wire of the tree.
# The stitch picks heads by placement, before the tree exists, so here a chain whose first
# register is clocked too far from the mean takes another register of its own first segment,
# one clocked near the mean and close by, as its first. The chain keeps its registers, its
# length and its lockup latches; only the order in the top's first segment changes, so the chain
# file is written from the final database.
#
# Each scan link runs from a source net to the scan data pin of the next cell, possibly through
# buffers and delay cells of its own (hold repair). A link is moved by reconnecting its first
# pin, the input of its first private buffer or the data pin itself.
#
# Arrivals are the late arrivals at the slow corner, which read about 5% over sign-off's midway
# between early and late, so the limits below carry that factor.

# A head more than 0.3 ns from the mean (0.2 ns within sign-off's 0.5 ns for wiring and repair)
# gives way to a register within 0.15 ns of it among the first 80 of its chain.
set port_clock_head_limit [expr {0.3 * 1.05}]
set port_clock_target [expr {0.15 * 1.05}]
set port_clock_reach 80
set first_stage {*_sync.stage1*}

proc pc_non_diode_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_DIODE)} {
      incr loads
    }
  }
  return $loads
}

proc pc_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pc_is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

# The link into a scan data pin: {first pin, source net, source}. The source is the cell that
# drives the chain through any buffers ("port" for a scan input); the source net is where this
# link's own buffers begin. A buffer fed from a port is the port's buffer and stays with it.
proc pc_link {pin} {
  set first $pin
  set net [$pin getNet]
  set private 1
  set source_net ""
  while {1} {
    set driver [pc_driver $net]
    if {$driver eq ""} {
      if {$source_net eq ""} {
        set source_net $net
      }
      return [list $first $source_net port]
    }
    set inst [$driver getInst]
    if {![pc_is_buffer $inst]} {
      if {$source_net eq ""} {
        set source_net $net
      }
      return [list $first $source_net $inst]
    }
    set input_net [[$inst findITerm A] getNet]
    if {$private && ([pc_non_diode_loads $net] > 1 || [llength [$input_net getBTerms]])} {
      set private 0
      set source_net $net
    }
    if {$private} {
      set first [$inst findITerm A]
    }
    set net $input_net
  }
}

proc pc_arrival {inst} {
  get_property [get_pins [$inst getName]/CLK] arrival_max_rise
}

proc pc_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# The moves, in a procedure of their own so that the patch round's variables stay as they are
proc port_clock_heads {} {
  global clock_nets port_clock_head_limit port_clock_target port_clock_reach first_stage
  set block [ord::get_db_block]
  # Mean late arrival over the core clock's registers, partitions and macros left out
  set pc_total 0.0
  set pc_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] eq "NULL" || [regexp {lgcp} [$master getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    if {[lmap clock [get_property $pin clocks] { get_full_name $clock }] ne "clk"} continue
    set pc_total [expr {$pc_total + [get_property $pin arrival_max_rise]}]
    incr pc_count
  }
  if {$pc_count == 0} {
    error "port clocks: no register on clk"
  }
  set pc_mean [expr {$pc_total / $pc_count}]
  puts [format "Port clocks: %d registers on clk, late arrival %.3f ns on average" $pc_count $pc_mean]
  set pc_latest ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL" || [regexp {lgcp} [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    if {[lmap clock [get_property $pin clocks] { get_full_name $clock }] ne "clk"} continue
    if {$pc_latest eq "" || [get_property $pin arrival_max_rise] > [lindex $pc_latest 1]} {
      set pc_latest [list [$inst getName] [get_property $pin arrival_max_rise]]
    }
  }
  # In shift every register with an asynchronous reset is a port register, held to 1.2 ns
  puts [format "Port clocks: latest register %s at %+.3f ns from the mean" [lindex $pc_latest 0] [expr {[lindex $pc_latest 1] - $pc_mean}]]

  # Every scan link of the top, by the cell that drives it
  set pc_next {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
      set pin [$inst findITerm SCD]
    } elseif {[string match sg13g2_dllrq_* [$master getName]]} {
      set pin [$inst findITerm D]
    } else {
      continue
    }
    if {[$pin getNet] eq "NULL"} continue
    lassign [pc_link $pin] first source_net source
    set key [expr {$source eq "port" ? "port" : [$source getName]}]
    dict lappend pc_next $key [list $inst $first $source_net]
  }

  set pc_moved 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
    # The head: the link whose source traces back to this port
    set head ""
    foreach link [expr {[dict exists $pc_next port] ? [dict get $pc_next port] : {}}] {
      set net [lindex $link 2]
      while {![llength [$net getBTerms]]} {
        set driver [pc_driver $net]
        if {$driver eq ""} break
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq [$bterm getName]} {
        set head $link
      }
    }
    if {$head eq ""} {
      error "port clocks: scan_in\[$chain\] reaches no scan cell"
    }
    lassign $head head_inst head_first head_net
    if {[$head_inst findITerm CLK] eq "NULL"} continue
    set off [expr {[pc_arrival $head_inst] - $pc_mean}]
    if {abs($off) <= $port_clock_head_limit} continue

    # The first segment in shift order, up to a lockup latch or another clock
    set segment [list $head]
    set inst $head_inst
    while {[llength $segment] < $port_clock_reach && [dict exists $pc_next [$inst getName]]} {
      set links [dict get $pc_next [$inst getName]]
      if {[llength $links] != 1} {
        error "port clocks: [$inst getName] drives [llength $links] scan links"
      }
      set link [lindex $links 0]
      set inst [lindex $link 0]
      if {[$inst findITerm SCD] eq "NULL"} break
      lappend segment $link
    }

    # The best candidate: clocked near the mean on clk, close to the head, and neither it nor the
    # cell before it a synchronizer's first stage, which must stay straight before its follower
    lassign [pc_center $head_inst] head_x head_y
    set best ""
    set best_score 0
    for {set k 1} {$k < [llength $segment] - 1} {incr k} {
      set candidate [lindex $segment $k 0]
      set before [lindex $segment [expr {$k - 1}] 0]
      if {[string match $first_stage [$candidate getName]] || [string match $first_stage [$before getName]]} continue
      set pin [get_pins [$candidate getName]/CLK]
      if {[lmap clock [get_property $pin clocks] { get_full_name $clock }] ne "clk"} continue
      set candidate_off [expr {abs([pc_arrival $candidate] - $pc_mean)}]
      lassign [pc_center $candidate] x y
      set distance [expr {abs($x - $head_x) + abs($y - $head_y)}]
      set score [expr {$candidate_off <= $port_clock_target ? $distance : 1e6 + $candidate_off}]
      if {$best eq "" || $score < $best_score} {
        set best $k
        set best_score $score
      }
    }
    if {$best eq "" || $best_score >= 1e6} {
      puts [format "Port clocks: chain %d starts at %s, %+.3f ns from the mean, and no register of its first %d is near the mean" \
        $chain [$head_inst getName] $off [llength $segment]]
      continue
    }

    # Head H, candidate X at place k, P before X, N after it: scan_in, X, H, ..., P, N
    lassign [lindex $segment $best] x_inst x_first x_net
    lassign [lindex $segment [expr {$best + 1}]] n_inst n_first n_net
    set candidate_off [expr {[pc_arrival $x_inst] - $pc_mean}]
    lassign [pc_center $x_inst] x y
    foreach {pin net} [list $head_first $n_net $x_first $head_net $n_first $x_net] {
      $pin disconnect
      $pin connect $net
      lappend clock_nets $net
    }
    puts [format "Port clocks: chain %d starts at %s (%+.3f ns) instead of %s (%+.3f ns), which came %d places later, %.0f um away" \
      $chain [$x_inst getName] $candidate_off [$head_inst getName] $off $best [expr {abs($x - $head_x) + abs($y - $head_y)}]]
    incr pc_moved
  }
  puts "Port clocks: $pc_moved chain heads moved"
}
port_clock_heads
