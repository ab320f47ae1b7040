# Antenna diodes at hardened blocks (SRAMs, and partitions at the top)
#
# check_antennas sees neither an SRAM's own wiring behind its pins nor anything inside a
# partition's abstract, and the kit's stricter count charges a gate with the lower metal that
# joins it before the driver does. The SRAM's own wire already takes up to 41% of the limit.
# So every input pin of a block gets a diode beside it, and so does every gate that a block
# output drives. A later stage calls this again after its repairs.

proc block_diode_targets {block} {
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$pin isInputSignal]} {
        lappend targets $pin
        continue
      }
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne $::env(ANTENNA_DIODE)} {
          lappend targets $load
        }
      }
    }
  }
  return $targets
}

proc block_diode_name {pin} {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# Adds the missing diodes, unplaced at their targets, and returns how many it added. Each diode
# names its target in a property. A repair that splits a net can leave a diode on the other
# part, and such a diode is replaced by a new one at its target.
proc place_block_diodes {prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set diodes {}
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst antenna_target]
    if {$property ne "NULL"} {
      dict set diodes [$property getValue] $inst
    }
  }
  set added 0
  set replaced 0
  set number 0
  foreach target [block_diode_targets $block] {
    set name [block_diode_name $target]
    set net [$target getNet]
    if {[dict exists $diodes $name]} {
      set diode [dict get $diodes $name]
      if {[[$diode findITerm A] getNet] eq $net} {
        continue
      }
      odb::dbInst_destroy $diode
      incr replaced
    }
    incr added
    while {[$block findInst ${prefix}[incr number]] ne "NULL"} {}
    set diode [odb::dbInst_create $block $master ${prefix}$number]
    odb::dbStringProperty_create $diode antenna_target $name
    set box [$target getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
  }
  puts "Antenna diodes at hardened blocks: $added placed, $replaced of them in place of one left on another net"
  return $added
}
