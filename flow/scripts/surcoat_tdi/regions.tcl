# Placement regions of the top's logic by data flow, for global placement only: each line intake
# and its partition's registered status in a box under the line_data pins of the partition
# that feeds it, found from the placed partitions. The rest of the top's logic is left free and
# gathers around the realignment SRAMs and the output port by its connections. With the output
# path and the control units also held in regions of their own (3.3 mm and 0.6 mm wide), global
# placement spread each interpolator over its region, and the placed top read -2.99 ns.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::micron)}]
}
proc box_um {box} {
  return [list [expr {[$box xMin] / double($::micron)}] [expr {[$box yMin] / double($::micron)}] \
    [expr {[$box xMax] / double($::micron)}] [expr {[$box yMax] / double($::micron)}]]
}

set halo $::env(MACRO_HALO)

# Partitions by query
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION) && [regexp {^u_slice(\d)$} [$inst getName] -> index]} {
    dict set partitions $index $inst
  }
}
if {[dict size $partitions] != 4} {
  error "regions: expected four partitions"
}
set strip_top [lindex [box_um [[dict get $partitions 0] getBBox]] 1]

# Line intakes: under the mean place of the partition's line_data pins
lassign $::env(REGION_INTAKE_SIZE) intake_width intake_height
set intake_top [expr {$strip_top - $halo}]
set intake_bottom [expr {$intake_top - $intake_height}]
set regions {}
dict for {index partition} $partitions {
  set xs {}
  foreach pin [$partition getITerms] {
    if {[string match {line_data*} [[$pin getMTerm] getName]]} {
      lappend xs [lindex [box_um [$pin getBBox]] 0]
    }
  }
  set centre [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  dict set regions intake$index box [list [expr {$centre - $intake_width / 2.0}] $intake_bottom \
    [expr {$centre + $intake_width / 2.0}] $intake_top]
  dict set regions intake$index members [list "u_intake$index.*" [format {g_status\[%d\].*} $index]]
}

# Regions and their groups. A cell joins the first region whose pattern matches its name
# without the escapes.
set region_file [open $::env(FLOW_BUILD)/reports/regions.txt w]
dict for {name region} $regions {
  lassign [dict get $region box] left bottom right top
  set db_region [odb::dbRegion_create $block $name]
  $db_region setRegionType EXCLUSIVE
  odb::dbBox_create $db_region [um $left] [um $bottom] [um $right] [um $top]
  set group [odb::dbGroup_create $db_region $name]
  dict set regions $name group $group
  dict set regions $name count 0
  puts $region_file [format "%s %.2f %.2f %.2f %.2f" $name $left $bottom $right $top]
}
close $region_file
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  dict for {region_name region} $regions {
    set matched 0
    foreach pattern [dict get $region members] {
      if {[string match $pattern $name]} {
        set matched 1
        break
      }
    }
    if {$matched} {
      [dict get $region group] addInst $inst
      dict set regions $region_name count [expr {[dict get $regions $region_name count] + 1}]
      break
    }
  }
}
dict for {name region} $regions {
  lassign [dict get $region box] left bottom right top
  puts [format "Region %s: %d cells in %.0f x %.0f um at (%.0f, %.0f)" $name [dict get $region count] \
    [expr {$right - $left}] [expr {$top - $bottom}] $left $bottom]
  if {[dict get $region count] == 0} {
    error "regions: no cell matches region $name"
  }
}

# Removal after global placement, so that legalization and the later repairs are free
proc remove_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}
