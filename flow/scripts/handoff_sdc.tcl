# Hand-off constraints of one mode, written from a level's final database
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FLOW_BUILD)/6_final.odb

# Parasitics of the routed views' sessions, which equal sign-off's extraction, so that each port's
# reference register is the one nearest the mean clock arrival at every corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FLOW_BUILD)/6_final_view_$corner.spef
}

set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc sdc/$::env(DESIGN_NAME)/$mode.sdc

set output $::env(HANDOFF_SDC)
file mkdir [file dirname $output]
write_sdc -no_timestamp $output.body

# Clock arrival at each reference pin, early and late at every corner, so that a budget can
# also be counted from the clock port where the pin can't be seen, as in a Liberty view
proc arrival_range {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no propagated arrival of $clock at [get_full_name $pin] at the $corner corner"
  }
  format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# The timer finds the arrivals only once it has updated for both checks
worst_slack -min
worst_slack -max

set body [open $output.body]
set text [read $body]
close $body

set header [list \
  "# $::env(DESIGN_NAME), mode $mode: written by flow/scripts/handoff_sdc.tcl from $::env(FLOW_BUILD)/6_final.odb" \
  "# after reading sdc/$::env(DESIGN_NAME)/$mode.sdc with propagated clocks"]
set references [regexp -all -inline -line -- {-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $text]
set seen {}
foreach {match clock name} $references {
  if {[dict exists $seen $clock,$name]} {
    continue
  }
  dict set seen $clock,$name 1
  lappend header "# Port delays on $clock count from its arrival at $name:"
  foreach corner $::env(CORNERS) {
    lappend header "#   [arrival_range [get_pins $name] $clock $corner] after the $clock port at the $corner corner"
  }
}

set file [open $output w]
puts $file [join $header \n]
puts -nonewline $file $text
close $file
file delete $output.body
