# Flat timing of one mode at one corner, on the sign-off netlists and parasitics of both levels.
# Run from the project's root: FLAT_MODE=func FLAT_CORNER=slow_1p08V_125C FLAT_PARTITION=OUT
#   [FLAT_TOP=OUT] [FLAT_RESULT=FILE] [FLAT_LIBERTY_DIRS=FOLDERS] sta -no_splash -exit scripts/flat_timing.tcl
# Without FLAT_TOP the partition is timed alone, with its own constraints.

# A failure inside a captured command ends the capture first, so that its line is seen
set session ""
proc fail {text} {
  catch {sta::redirect_string_end}
  puts "FLAT FAIL$::session: $text"
  exit 1
}

proc require {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

# Runs a command with its messages captured. Each warning or error among them counts as a
# failure, except those that the optional filter excuses.
set failures {}
proc quietly {what command {excused ""}} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} result]
  set messages [sta::redirect_string_end]
  if {$code} {
    fail "$what: $result"
  }
  set warnings {}
  foreach message [lsearch -all -inline -regexp [split $messages \n] {^(Warning|Error)}] {
    if {$excused eq "" || ![$excused $message]} {
      lappend warnings $message
    }
  }
  if {[llength $warnings]} {
    lappend ::failures "$what: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  return $result
}

# A partition port that the top leaves open has no net outside, so its node in the partition's
# parasitics finds none (warning 1655). That is expected and not counted.
proc open_port {message} {
  if {![regexp {^Warning 1655: .* not connected to net (\S+)\.$} $message -> name]} {
    return 0
  }
  set pin [get_pins -quiet $name]
  expr {[llength $pin] && [$pin is_hierarchical] && [$pin net] eq "NULL"}
}

if {[catch {

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set session " $mode $corner"
set partition_dir $::env(FLAT_PARTITION)
set top_dir [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : ""}]

# Standard-cell and SRAM views of the corner, the flow platform's copies that the flow and
# sign-off read (the kit's own folder holds a later revision that reads slower), unless
# FLAT_LIBERTY_DIRS names other folders. The SRAM has no fast view at -40 C, so the fast corner
# takes its -55 C view.
set folders [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib]
if {[info exists ::env(FLAT_LIBERTY_DIRS)]} {
  set folders $::env(FLAT_LIBERTY_DIRS)
}
set kind [lindex [split $corner _] 0]
set libraries {}
foreach pattern [list sg13g2_stdcell_$corner.lib RM_IHPSG13_1P_1024x64_c2_bm_bist_${kind}_*.lib] {
  set found [concat {*}[lmap folder $folders {glob -nocomplain -directory $folder $pattern}]]
  if {![llength $found]} {
    fail "no $pattern in $folders"
  }
  lappend libraries [lindex $found 0]
}
foreach library $libraries {
  read_liberty [require $library]
}

# Netlists. The top links the partition's own netlist for each of its instances.
quietly "partition netlist" {read_verilog [require $partition_dir/layout/final.v]}
if {$top_dir eq ""} {
  set level tdi_slice
} else {
  set level surcoat_tdi
  quietly "top netlist" {read_verilog [require $top_dir/layout/final.v]}
}
quietly "link" {link_design $level}
if {[llength $failures]} {
  fail [join $failures "; "]
}

# Parasitics, each partition instance from the partition's own extraction
if {$level eq "tdi_slice"} {
  quietly "parasitics" {read_spef [require $partition_dir/parasitics/$corner.spef]}
} else {
  set partitions [get_cells -quiet -filter "ref_name == tdi_slice" *]
  if {![llength $partitions]} {
    fail "the top has no tdi_slice instance"
  }
  quietly "top parasitics" {read_spef [require $top_dir/parasitics/$corner.spef]}
  foreach partition $partitions {
    set instance [get_full_name $partition]
    quietly "parasitics of $instance" {read_spef -path $instance [require $partition_dir/parasitics/$corner.spef]} open_port
  }
}

# Constraints of the mode, with the clocks propagated
set ::clock_tree_built 1
quietly "constraints" {read_sdc [require sdc/$level/$mode.sdc]}
set_propagated_clock [all_clocks]

# Every loaded net annotated. A driver with no net, such as a tree's dummy load, has nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated {}
set sections {}
foreach line [split [string trimright $report] \n] {
  if {[regexp {^Found [0-9]+ unannotated drivers\.$} $line]} {
    lappend sections drivers
  } elseif {[regexp {^Found [0-9]+ partially unannotated drivers\.$} $line]} {
    lappend sections partial
  } elseif {[lindex $sections end] eq "drivers" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [$pin net] ne "NULL"} {
      lappend unannotated $name
    }
  } elseif {[lindex $sections end] eq "partial" && [regexp {^( {1,2})(\S+)$} $line -> indent name]} {
    # A driver, then its loads one step further in
    if {$indent eq " "} {
      lappend unannotated $name
    }
  } else {
    fail "annotation report: unparsed line '$line'"
  }
}
if {$sections ne {drivers partial}} {
  fail "annotation report: sections '$sections', not the unannotated and the partially annotated drivers"
}

# Unconstrained endpoints, unclocked registers, missing port delays and loops
sta::redirect_string_begin
set clean [check_setup -verbose]
set setup_report [split [string trim [sta::redirect_string_end]] \n]

# Worst slack and total negative slack of each check
set figures {}
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e20} {
    fail "no $check paths"
  }
  lappend figures [format %.3f $worst] [format %.3f $total]
  if {$worst < 0} {
    lappend failures "$check slack [format %.3f $worst] ns, total [format %.3f $total] ns"
  }
}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] drivers not or partly annotated, first: [lrange $unannotated 0 2]"
}
# check_setup lists a register behind the test clock mux under 'multiple clocks' although case
# analysis has disabled the mux's other input, so that warning stands only for pins where the
# timer itself propagates more than one clock. Every other line of the report fails.
set kept {}
set section ""
foreach line $setup_report {
  if {[regexp {^Warning: There (are|is) [0-9]+ register/latch pins? with multiple clocks\.$} $line]} {
    set section multiple
    set listed {}
  } elseif {$section eq "multiple" && [regexp {^  (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      lappend kept "multiple clocks at $name, a pin that the timer can't find"
    } elseif {[llength [get_property $pin clocks]] > 1} {
      lappend kept "multiple clocks at $name: [lmap clock [get_property $pin clocks] {get_name $clock}]"
    } else {
      incr single
    }
  } else {
    set section ""
    lappend kept $line
  }
}
if {[info exists single]} {
  puts "check_setup: $single register/latch pins listed with multiple clocks carry one clock once case analysis is applied"
}
if {[llength $kept] || (!$clean && ![info exists single])} {
  puts [join $setup_report \n]
  lappend failures "check_setup: [join [lrange $kept 0 2] {; }]"
}

report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

# Hold of the paths from input ports and of all other paths, each on its own. The port budgets
# count from the register nearest the mean clock arrival of the registers loaded, which here
# are the partitions' too, while sign-off and the hand-off constraints count them from the top's
# own registers. A port path's hold therefore differs between the two by the distance of those
# reference registers, and a register path's does not, so the views check compares each kind
# on its own (flow/views.mk).
set port_hold ""
foreach path [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -group_path_count 1] {
  set slack [get_property $path slack]
  if {$port_hold eq "" || $slack < $port_hold} {
    set port_hold $slack
  }
}
if {![string is double -strict $port_hold] || abs($port_hold) > 1e20} {
  fail "no hold paths from input ports"
}
set_false_path -from [all_inputs -no_clocks]
set register_hold [worst_slack -min]
if {![string is double -strict $register_hold] || abs($register_hold) > 1e20} {
  fail "no hold paths from registers"
}
puts [format "hold from input ports %.3f ns, from registers and macros %.3f ns" $port_hold $register_hold]

set row [format "%-14s %-8s %-18s %9s %10s %9s %10s %10.3f %10.3f %11d %s" $level $mode $corner {*}$figures \
  $port_hold $register_hold [llength $unannotated] [expr {[llength $failures] ? "FAIL" : "PASS"}]]
puts $row
if {[info exists ::env(FLAT_RESULT)]} {
  set file [open $::env(FLAT_RESULT) w]
  puts $file $row
  close $file
}
foreach failure $failures {
  puts "FLAT FAIL$session: $failure"
}
exit [expr {[llength $failures] > 0}]

} error]} {
  fail $error
}
