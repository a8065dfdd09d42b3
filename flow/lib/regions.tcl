# Placement regions

# Walk the logic from a set of cells up to the next registers, backwards
# through drivers or forwards through loads, and return the cells passed
proc region_cone {insts direction} {
  set seen {}
  set queue $insts
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      if {$direction eq "back" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        if {$direction eq "back" ? ![$other isOutputSignal] : ![$other isInputSignal]} {
          continue
        }
        set next [$other getInst]
        set name [$next getName]
        if {[dict exists $seen $name] || [[$next getMaster] isSequential]} {
          continue
        }
        dict set seen $name 1
        lappend queue $next
      }
    }
  }
  dict keys $seen
}

# Gather the registers that match the name patterns and the logic between
# them. Synthesis keeps the module's name only on registers, so the logic is
# found as what lies both behind and ahead of those registers.
proc region_cells {patterns} {
  set block [ord::get_db_block]
  set registers {}
  foreach pattern $patterns {
    set matched 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend registers $inst
        incr matched
      }
    }
    if {$matched == 0} {
      error "regions: no cell matches $pattern"
    }
  }
  set ahead {}
  foreach name [region_cone $registers ahead] {
    dict set ahead $name 1
  }
  set members {}
  foreach inst $registers {
    lappend members [$inst getName]
  }
  foreach name [region_cone $registers back] {
    if {[dict exists $ahead $name]} {
      lappend members $name
    }
  }
  puts "regions: $patterns match [llength $registers] registers and [expr {[llength $members] - [llength $registers]}] cells between them"
  return $members
}

# Return the register behind each output port and the buffers and inverters
# between them
proc port_driver_cells {ports} {
  set block [ord::get_db_block]
  set cells {}
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "regions: $port has no register behind it"
      }
      lappend cells [$driver getName]
      if {[[$driver getMaster] isSequential]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $cells
}

# Return the area in square microns that cells need at a local density
proc region_area {members density} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach member $members {
    set master [[$block findInst $member] getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  expr {$area / $units / $units / $density}
}

# Make an inclusive region for the given cells over a box in microns
proc region_create {name members box} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign $box left bottom right top
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $units)}] [expr {round($bottom * $units)}] \
    [expr {round($right * $units)}] [expr {round($top * $units)}]
  set group [odb::dbGroup_create $region $name]
  foreach member $members {
    $group addInst [$block findInst $member]
  }
  puts [format "regions: %s holds %d cells in %.1f x %.1f um at (%.1f, %.1f)" $name \
    [llength $members] [expr {$right - $left}] [expr {$top - $bottom}] $left $bottom]
}

# Take each named driver into the group that holds most of its loads. The
# placer otherwise pushes such drivers out of a region that they serve.
proc region_adopt_drivers {names} {
  set block [ord::get_db_block]
  set adopted 0
  foreach name $names {
    set inst [$block findInst $name]
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    set counts {}
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {![$other isInputSignal]} {
          continue
        }
        incr loads
        set other_group [[$other getInst] getGroup]
        if {$other_group ne "NULL"} {
          dict incr counts [$other_group getName]
        }
      }
    }
    set best ""
    set best_count 0
    dict for {group_name count} $counts {
      if {$count > $best_count} {
        set best $group_name
        set best_count $count
      }
    }
    if {$best ne "" && 2 * $best_count > $loads} {
      [$block findGroup $best] addInst $inst
      incr adopted
    }
  }
  puts "regions: took $adopted of [llength $names] drivers into their loads' groups"
}

# Take into each group the new cells whose every signal net touches it, such
# as buffers and copies that repair put between its members
proc region_adopt_cells {} {
  set block [ord::get_db_block]
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set group ""
    set inside 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set touching ""
      foreach other [$net getITerms] {
        set other_group [[$other getInst] getGroup]
        if {$other_group ne "NULL"} {
          set touching $other_group
          break
        }
      }
      if {$touching eq "" || ($group ne "" && $touching ne $group)} {
        set inside 0
        break
      }
      set group $touching
    }
    if {$inside && $group ne ""} {
      $group addInst $inst
      incr adopted
    }
  }
  puts "regions: took $adopted repair cells into their groups"
}
