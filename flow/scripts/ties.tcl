# Tie cells shared by at most a fanout's worth of loads. Loads are taken in name order, so
# that neighbouring bits of one register or one SRAM bus share a tie and are placed together.
# A macro's pins share ties only among themselves: in name order, one SRAM's delay pin and the
# next SRAM's BIST byte-mask pins shared a tie 1.5 mm from the byte-mask pins, whose slew then
# reached 0.39 ns at the fast corner against the SRAM's limit of 0.38 ns.

proc share_ties {master_name port loads_per_tie} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set created 0
  foreach tie [$block getInsts] {
    if {[$tie getMaster] ne $master} continue
    set net [[$tie findITerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $tie} {
        lappend loads [list [$iterm getName] $iterm]
      }
    }
    set groups [dict create]
    foreach load [lsort -dictionary -index 0 $loads] {
      set inst [[lindex $load 1] getInst]
      dict lappend groups [expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}] $load
    }
    set shares {}
    dict for {owner group} $groups {
      for {set first 0} {$first < [llength $group]} {incr first $loads_per_tie} {
        lappend shares [lrange $group $first [expr {$first + $loads_per_tie - 1}]]
      }
    }
    foreach share [lrange $shares 1 end] {
      # An instance and a net of one name make the written netlist unreadable, so the net has a suffix
      set name "[$tie getName]_$created"
      set copy [odb::dbInst_create $block $master $name]
      set copy_net [odb::dbNet_create $block ${name}_net]
      [$copy findITerm $port] connect $copy_net
      foreach load $share {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr created
    }
  }
  puts "$master_name: $created tie cells added"
}
