# Clock tree and utilization of a level's database at one corner, in the functional mode.
# Run from the project's root: CLOCK_DB=ODB CLOCK_CORNER=slow_1p08V_125C [CLOCK_SPEF=FILE | CLOCK_WORK=DIR]
#   [CLOCK_LIBERTY=FILES] [CLOCK_SKEW_LIMIT=0.5] [CLOCK_SLEW_LIMIT=0.15] openroad -no_splash -exit scripts/clock_report.tcl
# Without CLOCK_SPEF a routed database is extracted into CLOCK_WORK, and a placed one estimated.

set session ""
proc fail {text} {
  puts "CLOCK FAIL$::session: $text"
  exit 1
}

proc require {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

# Earliest and latest rising arrival over a list of clock pins, in ns
proc spread {pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      fail "no clock arrives at [get_full_name $pin]"
    }
    lappend times $time
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

if {[catch {

set corner $::env(CLOCK_CORNER)
set limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.5}]
set slew_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 0.15}]

# Standard-cell and SRAM views of the corner as the flow platform holds them, then the
# partition's view at the top. The SRAM has no fast view at -40 C, so the fast corner takes its
# -55 C view.
set corner_kind [lindex [split $corner _] 0]
set platform_views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty [require $platform_views/sg13g2_stdcell_$corner.lib]
set sram_views [glob -nocomplain $platform_views/RM_IHPSG13_1P_1024x64_c2_bm_bist_${corner_kind}_*.lib]
if {[llength $sram_views] != 1} {
  fail "no SRAM view for the $corner_kind corner"
}
read_liberty [lindex $sram_views 0]
if {[info exists ::env(CLOCK_LIBERTY)]} {
  foreach library $::env(CLOCK_LIBERTY) {
    read_liberty [require $library]
  }
}

read_db [require $::env(CLOCK_DB)]
set block [ord::get_db_block]
set level [$block getName]
set session " $level $corner"

# Worst slew, rising or falling, over a list of pins, in ns
proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {![string is double -strict $slew]} {
        fail "no slew at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# Parasitics: sign-off's extraction where given, else our own from the wires, else the placement
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef [require $::env(CLOCK_SPEF)]
  set source "sign-off parasitics"
} elseif {$routed} {
  # The kit's rules are nominal, so the slow corner takes their capacitance times 1.12 and the
  # fast one times 0.88, as sign-off does. The timer sees an extraction only once it is read
  # back from its SPEF.
  set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner_kind]
  set spef [file join $::env(CLOCK_WORK) ${level}_$corner.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [require $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules]
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $spef
  read_spef $spef
  set source "extracted, capacitance times $factor"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set source "estimated from placement, no routing"
}

# The arrivals are read without the derates, so that skew is the tree's own spread
set ::clock_tree_built 1
read_sdc [require sdc/$level/func.sdc]
set_propagated_clock [all_clocks]
unset_timing_derate

# Every net of the tree annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] \n] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach pin [$net getITerms] {
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    if {[$pin isOutputSignal] && [dict exists $unannotated $name]} {
      fail "clock net [$net getName] has no parasitics"
    }
  }
}

# Clock pins by clock and by kind of sink
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] [[$inst getMaster] getName]
  }
}
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
    lappend sinks registers $pin
  }
}
foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *] {
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    lappend sinks "clock gates" $pin
  }
}
dict for {name master} $macros {
  set sink [expr {[string match RM_IHPSG13_* $master] ? "SRAM clocks" : "$master clocks"}]
  foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock"] {
    lappend sinks $sink $pin
  }
}
set groups {}
foreach {sink pin} $sinks {
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {![llength $clocks]} {
    fail "no clock reaches [get_full_name $pin]"
  }
  dict lappend groups [list [join $clocks +] $sink] $pin
}
if {![llength [lsearch -all -index 1 [dict keys $groups] registers]]} {
  fail "no register clock pins"
}

puts "Clock report of $level at $corner, func mode, parasitics $source"
puts [format "%-14s %-18s %6s %9s %9s %9s %9s %9s" clock sinks pins "min ns" "max ns" "mean ns" "skew ns" "slew ps"]
set failures {}
set insertion {}
foreach key [lsort [dict keys $groups]] {
  lassign $key clock sink
  set pins [dict get $groups $key]
  lassign [spread $pins] earliest latest mean
  set skew [expr {$latest - $earliest}]
  set slew [worst_slew $pins]
  puts [format "%-14s %-18s %6d %9.3f %9.3f %9.3f %9.3f %9.1f" $clock $sink [llength $pins] $earliest $latest $mean $skew \
    [expr {1000.0 * $slew}]]
  if {$slew > $slew_limit} {
    lappend failures "$clock slew [format %.1f [expr {1000.0 * $slew}]] ps at the $sink is over the limit of [format %.0f [expr {1000.0 * $slew_limit}]] ps"
  }
  if {$sink eq "registers"} {
    lappend insertion "$clock [format %.3f $latest] ns"
    if {$skew > $limit} {
      lappend failures "$clock register skew [format %.3f $skew] ns is over the limit of $limit ns"
    }
  }
}
puts "Insertion delay to the latest register: [join $insertion {, }]"

# Slew at the inputs of the tree's own cells, reported beside the sinks' limit
set tree_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && ![dict exists $macros [[$pin getInst] getName]]} {
      set cell_pin [get_pins -quiet [[$pin getInst] getName]/[[$pin getMTerm] getName]]
      if {$cell_pin ne "" && ![get_property $cell_pin is_clock]} {
        lappend tree_pins $cell_pin
      }
    }
  }
}
if {[llength $tree_pins]} {
  puts [format "Worst slew at the inputs of the tree's %d buffer, gate and mux pins: %.1f ps" [llength $tree_pins] \
    [expr {1000.0 * [worst_slew $tree_pins]}]]
}

# Utilization: standard cells and macros over the core, fillers and taps aside
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cells 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $square}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cells [expr {$cells + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $square}]
puts [format "Core utilization: %.1f%% (standard cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cells + $macro_area) / $core_area}] $cells $macro_area $core_area]

foreach failure $failures {
  puts "CLOCK FAIL$session: $failure"
}
exit [expr {[llength $failures] > 0}]

} error]} {
  fail $error
}
