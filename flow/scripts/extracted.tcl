# Extracted parasitics for timing, through a SPEF for each corner, since extraction alone leaves
# the timer without them. The kit's rules are nominal, so the slow corner takes their capacitance
# times 1.12 and the fast one times 0.88, as sign-off does. adjust_rc scales the extracted
# (nominal) values each time, not the last corner's, so each corner takes its factor as it is.
# Dividing by the previous corner's factor, as this procedure once did, gave the fast corner
# 0.786 of nominal.
proc read_extracted {stem corners} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach corner $corners {
    set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    set spef $::env(FLOW_BUILD)/${stem}_$corner.spef
    write_spef $spef
    if {[llength $corners] > 1} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }
}
