# Checks of the hand-off views in VIEWS_DIR, run from the project's root:
#   VIEWS_CHECK=timing VIEWS_LEVEL=LEVEL VIEWS_MODE=func VIEWS_CORNER=slow_1p08V_125C VIEWS_RESULT=FILE sta -no_splash -exit scripts/views_check.tcl
#   VIEWS_CHECK=abstract VIEWS_LEVEL=LEVEL openroad -no_splash -exit scripts/views_check.tcl

set session ""
proc fail {text} {
  catch {capture_end}
  puts "VIEWS FAIL$::session: $text"
  exit 1
}

proc require {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

# Runs a command with its messages captured, by OpenROAD's logger where there is one. Every
# warning or error among them is a failure.
set failures {}
proc capture_begin {} {
  if {[info commands utl::redirectStringBegin] ne ""} {
    utl::redirectStringBegin
  } else {
    sta::redirect_string_begin
  }
}

proc capture_end {} {
  if {[info commands utl::redirectStringEnd] ne ""} {
    return [utl::redirectStringEnd]
  }
  return [sta::redirect_string_end]
}

proc quietly {what command} {
  capture_begin
  set code [catch {uplevel 1 $command} result]
  set messages [capture_end]
  if {$code} {
    fail "$what: $result"
  }
  set warnings [lsearch -all -inline -regexp [split $messages \n] {^\[?(Warning|Error|WARNING|ERROR)}]
  if {[llength $warnings]} {
    lappend ::failures "$what: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  return $result
}

proc read_file {path} {
  set file [open $path rb]
  set text [read $file]
  close $file
  return $text
}

# Names that one view has and another lacks, in both directions
proc compare_names {first first_names second second_names} {
  foreach {one one_names other other_names} [list $first $first_names $second $second_names $second $second_names $first $first_names] {
    set only {}
    foreach name $one_names {
      if {$name ni $other_names} {
        lappend only $name
      }
    }
    if {[llength $only]} {
      lappend ::failures "pins of $one not in $other: [lrange $only 0 2] ([llength $only] in all)"
    }
  }
}

if {[catch {

set views $::env(VIEWS_DIR)
set level $::env(VIEWS_LEVEL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set view_corners {slow typ fast}

switch $::env(VIEWS_CHECK) {

abstract {
  set session " abstract $level"

  # Technology, cells and SRAM as the flow reads them, then the partition, then the top
  set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef $views/tdi_slice/tdi_slice.lef]
  if {$level eq "surcoat_tdi"} {
    lappend lefs $views/surcoat_tdi/surcoat_tdi.lef
  }
  foreach lef $lefs {
    quietly "read [file tail $lef]" {read_lef [require $lef]}
  }
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fail "no macro $level after reading [file tail [lindex $lefs end]]"
  }
  if {[$master getType] ne "BLOCK"} {
    lappend failures "$level is of class [$master getType], not BLOCK"
  }
  set pins {}
  set signals {}
  foreach terminal [$master getMTerms] {
    lappend pins [$terminal getName]
    if {[$terminal getSigType] ni {POWER GROUND}} {
      lappend signals [$terminal getName]
    }
  }
  puts [format "%s: %.2f x %.2f um, %d pins, %d of them signals" $level \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength $pins] [llength $signals]]

  # The same pins in the Liberty view of every corner
  foreach suffix $view_corners {
    set library ${level}_$suffix
    quietly "read $library.lib" {read_liberty [require $views/$level/$library.lib]}
    set ports {}
    foreach port [get_lib_pins -quiet $library/$level/*] {
      if {![$port is_bus]} {
        lappend ports [get_full_name $port]
      }
    }
    compare_names $library.lib $ports $level.lef $pins
  }

  # The level's netlist on these abstracts, with its ports on the LEF's signal pins
  read_liberty [require $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
  read_liberty [require $platform/lib/${sram}_typ_1p20V_25C.lib]
  if {$level eq "surcoat_tdi"} {
    quietly "read tdi_slice_typ.lib" {read_liberty [require $views/tdi_slice/tdi_slice_typ.lib]}
  }
  quietly "read $level.v" {read_verilog [require $views/$level/$level.v]}
  quietly "link $level" {link_design $level}
  set ports [lsort [lmap terminal [[ord::get_db_block] getBTerms] {$terminal getName}]]
  compare_names $level.v $ports $level.lef $signals
}

timing {
  set mode $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  set session " $level $mode $corner"
  set suffix [lindex [split $corner _] 0]
  if {$corner ni $corners} {
    fail "unknown corner $corner"
  }

  # Standard cells and SRAM of the corner, the platform's copies that sign-off and flat timing
  # read. The SRAM has no fast view at -40 C, so the fast corner takes its -55 C view.
  read_liberty [require $platform/lib/sg13g2_stdcell_$corner.lib]
  read_liberty [require [lindex [glob -nocomplain -directory $platform/lib ${sram}_${suffix}_*.lib] 0]]
  if {$level eq "surcoat_tdi"} {
    quietly "partition view" {read_liberty [require $views/tdi_slice/tdi_slice_$suffix.lib]}
  }
  quietly "netlist" {read_verilog [require $views/$level/$level.v]}
  quietly "link" {link_design $level}
  quietly "parasitics" {read_spef [require $views/$level/${level}_$suffix.spef]}
  quietly "constraints" {read_sdc [require $views/$level/${level}_$mode.sdc]}

  # Every loaded net annotated. A driver with no net, such as a clock tree's dummy load, has
  # nothing to annotate.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set unannotated {}
  set section ""
  foreach line [split [string trimright $report] \n] {
    if {[regexp {^Found [0-9]+ unannotated drivers\.$} $line]} {
      set section drivers
    } elseif {[regexp {^Found [0-9]+ partially unannotated drivers\.$} $line]} {
      set section partial
    } elseif {$section eq "drivers" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {![llength $pin] || [$pin net] ne "NULL"} {
        lappend unannotated $name
      }
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
      lappend unannotated $name
    } elseif {$section ne "partial" || ![regexp {^  \S+$} $line]} {
      fail "annotation report: unparsed line '$line'"
    }
  }
  if {$section ne "partial"} {
    fail "annotation report without its sections"
  }
  if {[llength $unannotated]} {
    lappend failures "[llength $unannotated] drivers not or partly annotated, first: [lrange $unannotated 0 2]"
  }

  # Unconstrained endpoints, unclocked registers, missing port delays and loops
  sta::redirect_string_begin
  set clean [check_setup -verbose]
  set setup_report [split [string trim [sta::redirect_string_end]] \n]

  # check_setup lists the registers behind the test clock mux under multiple clocks, although
  # case analysis leaves one of its inputs, so that warning stands only for a pin that the timer
  # itself reaches with more than one clock
  set kept {}
  set single 0
  set section ""
  foreach line $setup_report {
    if {[regexp {^Warning: There (are|is) [0-9]+ register/latch pins? with multiple clocks\.$} $line]} {
      set section multiple
    } elseif {$section eq "multiple" && [regexp {^  (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {![llength $pin] || [llength [get_property $pin clocks]] > 1} {
        lappend kept "multiple clocks at $name"
      } else {
        incr single
      }
    } elseif {$line ne ""} {
      set section ""
      lappend kept $line
    }
  }
  if {$single} {
    puts "check_setup: $single register/latch pins listed with multiple clocks carry one clock once case analysis is applied"
  }
  if {[llength $kept] || (!$clean && !$single)} {
    puts [join $setup_report \n]
    lappend failures "check_setup: [join [lrange $kept 0 2] {; }]"
  }

  if {$level eq "tdi_slice"} {
    # The partition's own paths. Those through its ports are timed at the top, on its Liberty view.
    set_false_path -from [all_inputs -no_clocks]
    set_false_path -to [all_outputs]
  } else {
    # Every connected partition input carries a setup and a hold check, and every output a
    # clock-to-output arc, so that no path across a partition's edge goes untimed
    set partitions [get_cells -quiet -filter "ref_name == tdi_slice" *]
    if {[llength $partitions] != 4} {
      fail "[llength $partitions] tdi_slice instances, not 4"
    }
    foreach partition $partitions {
      set name [get_full_name $partition]
      set clock [get_pins $name/clk]
      foreach pin [get_pins -of_objects $partition] {
        # The supply pins stand in the view as plain inputs with no net
        if {$pin eq $clock || [$pin net] eq "NULL"} {
          continue
        }
        set roles [lsort -unique [lmap edge [get_timing_edges -from $clock -to $pin] {$edge role}]]
        set needed [expr {[get_property $pin direction] eq "input" ? {hold setup} : {{Reg Clk to Q}}}]
        foreach role $needed {
          if {$role ni $roles} {
            lappend failures "[get_full_name $pin] has no $role arc from $name/clk"
          }
        }
      }
    }
  }

  report_checks -path_delay max -digits 3
  report_checks -path_delay min -digits 3

  set figures {}
  foreach side {max min} {
    set worst [worst_slack -$side]
    if {![string is double -strict $worst] || abs($worst) > 1e20} {
      fail "no [dict get {max setup min hold} $side] paths"
    }
    lappend figures [format %.3f $worst]
  }
  lassign $figures setup hold
  set row [list $level $mode $corner $setup $hold]

  # The top's hold from input ports and from registers, each on its own, as flat timing gives
  # them: their port budgets count from different reference registers (flow/views.mk)
  if {$level eq "surcoat_tdi"} {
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
  }

  # The top's figures with the partition's own, against flat timing of the same mode and corner
  if {$level eq "surcoat_tdi"} {
    set file [open [require $::env(VIEWS_PARTITION_RESULT)]]
    lassign [split [string trim [read $file]]] partition_level partition_mode partition_corner partition_setup partition_hold
    close $file
    if {"$partition_level $partition_mode $partition_corner" ne "tdi_slice $mode $corner"} {
      fail "partition result for $partition_level $partition_mode $partition_corner"
    }
    # Flat timing must have read these netlists, and after they were written
    set flat_row [require $::env(VIEWS_FLAT)/${mode}_$corner.row]
    foreach {flat_level folder} [list surcoat_tdi $::env(VIEWS_FLAT_TOP) tdi_slice $::env(VIEWS_FLAT_PARTITION)] {
      set flat_netlist [require $folder/layout/final.v]
      if {[read_file $flat_netlist] ne [read_file $views/$flat_level/$flat_level.v]} {
        fail "flat timing read $flat_netlist, which differs from $flat_level.v of these views"
      }
      if {[file mtime $flat_row] < [file mtime $flat_netlist]} {
        fail "$flat_row is older than $flat_netlist: run make flat-timing again"
      }
    }
    set file [open $flat_row]
    set flat [regexp -all -inline {\S+} [read $file]]
    close $file
    if {[lrange $flat 0 2] ne "surcoat_tdi $mode $corner"} {
      fail "flat timing row '$flat'"
    }
    if {[llength $flat] != 11} {
      fail "flat timing row '$flat' has [llength $flat] fields, not 11: run make flat-timing again"
    }
    lassign [lrange $flat 3 8] flat_setup - - - flat_port_hold flat_register_hold
    foreach figure {flat_setup flat_port_hold flat_register_hold} {
      if {![string is double -strict [set $figure]]} {
        fail "flat timing row '$flat': $figure is not a number"
      }
    }
    # Setup of all paths and hold of port paths may differ by the distance of the reference
    # registers; hold of register paths, the partitions' own among them, may not
    set total_setup [expr {min($setup, $partition_setup)}]
    set total_register_hold [expr {min($register_hold, $partition_hold)}]
    set setup_off [expr {$total_setup - $flat_setup}]
    set port_hold_off [expr {$port_hold - $flat_port_hold}]
    set register_hold_off [expr {$total_register_hold - $flat_register_hold}]
    foreach {check views_figure flat_figure off tolerance} [list \
      setup $total_setup $flat_setup $setup_off $::env(VIEWS_SETUP_TOLERANCE) \
      "hold from input ports" $port_hold $flat_port_hold $port_hold_off $::env(VIEWS_SETUP_TOLERANCE) \
      "hold from registers" $total_register_hold $flat_register_hold $register_hold_off $::env(VIEWS_HOLD_TOLERANCE)] {
      if {abs($off) > $tolerance} {
        lappend failures [format "%s %.3f ns on the views, %.3f ns flat: %+.3f ns, over the tolerance of %.3f ns" \
          $check $views_figure $flat_figure $off $tolerance]
      }
    }
    set row [list $level $mode $corner $setup $hold $partition_setup $partition_hold $flat_setup \
      [format %.3f $port_hold] $flat_port_hold [format %.3f $register_hold] $flat_register_hold \
      [format %+.3f $setup_off] [format %+.3f $port_hold_off] [format %+.3f $register_hold_off]]
  }
  lappend row [expr {[llength $failures] ? "FAIL" : "PASS"}]
  puts [join $row " "]
  set file [open $::env(VIEWS_RESULT) w]
  puts $file [join $row " "]
  close $file
}

default {
  fail "VIEWS_CHECK is $::env(VIEWS_CHECK), not abstract or timing"
}
}

foreach failure $failures {
  puts "VIEWS FAIL$session: $failure"
}
if {![llength $failures]} {
  puts "VIEWS PASS$session"
}
exit [expr {[llength $failures] > 0}]

} error]} {
  fail $error
}
