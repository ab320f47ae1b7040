# Clock tree of a level's final database at one corner: buffers by size and by kind, the number
# of buffers from the clock port to each register, the tree's wire and pin capacitance, and the
# slew at the register clock pins. Run from the project's root:
#   STATS_DB=ODB STATS_CORNER=typ_1p20V_25C STATS_SPEF=FILE [STATS_LIBERTY=FILES] \
#     openroad -no_splash -exit scripts/clock_tree_stats.tcl

proc fail {text} {
  puts "STATS FAIL: $text"
  exit 1
}

proc require {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

if {[catch {

set corner $::env(STATS_CORNER)
set corner_kind [lindex [split $corner _] 0]
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty [require $views/sg13g2_stdcell_$corner.lib]
set sram_views [glob -nocomplain $views/RM_IHPSG13_1P_1024x64_c2_bm_bist_${corner_kind}_*.lib]
if {[llength $sram_views] != 1} {
  fail "no SRAM view for the $corner_kind corner"
}
read_liberty [lindex $sram_views 0]
if {[info exists ::env(STATS_LIBERTY)]} {
  foreach library $::env(STATS_LIBERTY) {
    read_liberty [require $library]
  }
}
read_db [require $::env(STATS_DB)]
set block [ord::get_db_block]
set level [$block getName]
read_spef [require $::env(STATS_SPEF)]
set ::clock_tree_built 1
read_sdc [require sdc/$level/func.sdc]
set_propagated_clock [all_clocks]

# Buffers, inverters and gates of the clock network, from the clock ports down
set clock_ports [lmap port [get_ports -quiet {clk tap_tck ring_clk}] {get_name $port}]
if {![llength $clock_ports]} {
  fail "no clock port"
}
set kinds [dict create]
set depth [dict create]
set nets {}
set queue {}
foreach name $clock_ports {
  set net [$block findNet $name]
  lappend queue [list $net 0]
}
set registers {}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net level_count
  if {[lsearch -exact $nets $net] >= 0} {
    continue
  }
  lappend nets $net
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate\w+|\w*lgcp_1|mux2_1)$} $master -> cell]} {
      set output ""
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set output [$out getNet]
        }
      }
      if {$output eq ""} {
        dict incr kinds "$master, no output"
        continue
      }
      dict incr kinds $master
      lappend queue [list $output [expr {$level_count + ([string match *lgcp* $master] ? 0 : 1)}]]
    } elseif {![[$inst getMaster] isBlock] && [$term getMTerm] ne "NULL" && [[$term getMTerm] getName] in {CLK GATE_N GATE}} {
      dict incr depth $level_count
      lappend registers [get_pins [$inst getName]/[[$term getMTerm] getName]]
    }
  }
}
if {![llength $registers]} {
  fail "no register below the clock ports"
}

puts "Clock tree of $level at $corner"
puts "clock network cells:"
dict for {master count} [lsort -stride 2 -index 0 $kinds] {
  puts [format "  %-24s %6d" $master $count]
}
puts "registers by buffers from the port:"
foreach count [lsort -integer [dict keys $depth]] {
  puts [format "  %3d buffers %6d registers" $count [dict get $depth $count]]
}

# Capacitance of the clock nets, wire and pins, from the parasitics
set wire 0.0
set total 0.0
set scene [sta::cmd_scene]
foreach net $nets {
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    fail "clock net [$net getName] not found by the timer"
  }
  set wire [expr {$wire + [sta::Net_wire_capacitance $sta_net $scene max]}]
  set total [expr {$total + [sta::Net_capacitance $sta_net $scene max]}]
}
puts [format "clock nets: %d, capacitance %.2f pF (wire %.2f pF, pins %.2f pF)" [llength $nets] \
  [expr {$total * 1e12}] [expr {$wire * 1e12}] [expr {($total - $wire) * 1e12}]]

# Slew at the register clock pins
set slews [lmap pin $registers {get_property $pin slew_max}]
puts [format "register clock-pin slew: max %.1f ps, mean %.1f ps" [expr {[tcl::mathfunc::max {*}$slews] * 1000}] \
  [expr {[tcl::mathop::+ {*}$slews] / [llength $slews] * 1000}]]
puts "STATS DONE"

} error]} {
  fail $error
}
