# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_CELL_PITCH) * $dbu)}]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set core [$block getCoreArea]

# Find the masters of a group, and the tie cell that holds their inputs low
set masters {}
foreach name $::env(SPARE_CELL_GROUP) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 981 "Spare cell master $name is not in the library."
  }
  lappend masters $master
}
lassign $::env(TIELO_CELL_AND_PORT) tie_name tie_port
set tie_master [$db findMaster $tie_name]
set group_width [$tie_master getWidth]
foreach master $masters {
  incr group_width [$master getWidth]
}

# Find the macro rows, each with its halo, so that the groups go into the
# band between them and the row ends, and never into the pin channels
set rows_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set key [$box yMin]
  if {[dict exists $rows_box $key]} {
    lassign [dict get $rows_box $key] left bottom right top
    dict set rows_box $key [list [expr {min($left, [$box xMin])}] $bottom [expr {max($right, [$box xMax])}] $top]
  } else {
    dict set rows_box $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc in_macro_row {rows_box x y width halo_x halo_y} {
  dict for {key box} $rows_box {
    lassign $box left bottom right top
    if {$y >= $bottom - $halo_y && $y <= $top + $halo_y && $x + $width >= $left - $halo_x && $x <= $right + $halo_x} {
      return 1
    }
  }
  return 0
}

# Index the rows by their lower edge
set site_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend site_rows [$box yMin] $row
}

# Find the cells already placed in a row span, the taps above all
proc placed_in {block left bottom right top} {
  set found {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      lappend found [list [$box xMin] [$box xMax]]
    }
  }
  return [lsort -integer -index 0 $found]
}

# Place one group on the row piece that holds a point, at the first free
# span to the right of it that fits
proc place_group {block site_rows masters tie_master group_width x y index} {
  set row_y ""
  dict for {bottom rows} $site_rows {
    set top [expr {$bottom + [[[lindex $rows 0] getSite] getHeight]}]
    if {$y >= $bottom && $y < $top} {
      set row_y $bottom
    }
  }
  if {$row_y eq ""} {
    return 0
  }
  foreach row [dict get $site_rows $row_y] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    if {$start + $group_width > [$box xMax]} {
      set start [expr {[$box xMax] - (($group_width + $site - 1) / $site) * $site}]
    }
    foreach span [placed_in $block $start [$box yMin] [$box xMax] [$box yMax]] {
      lassign $span left right
      if {$left < $start + $group_width && $right > $start} {
        set start [expr {[$box xMin] + (($right - [$box xMin] + $site - 1) / $site) * $site}]
      }
    }
    if {$start < [$box xMin] || $start + $group_width > [$box xMax]} {
      return 0
    }

    # Tie every input of the group low from the group's own tie cell
    set orient [$row getOrient]
    set tie [odb::dbInst_create $block $tie_master "spare_${index}_tie"]
    set tie_net [odb::dbNet_create $block "spare_${index}_low"]
    [$tie findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] connect $tie_net
    set cells [list $tie]
    set position 0
    foreach master $masters {
      set cell [odb::dbInst_create $block $master "spare_${index}_$position"]
      foreach iterm [$cell getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      lappend cells $cell
      incr position
    }
    set place_x $start
    foreach cell $cells {
      $cell setOrient $orient
      $cell setLocation $place_x [$box yMin]
      $cell setPlacementStatus FIRM
      $cell setDoNotTouch 1
      incr place_x [[$cell getMaster] getWidth]
    }
    $tie_net setDoNotTouch 1
    return 1
  }
  return 0
}

# Put a group at every point of a grid centred on the core, in the band
# and the row ends
set columns [expr {[$core dx] / $pitch}]
set lines [expr {[$core dy] / $pitch}]
set first_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set first_y [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]
set groups 0
set skipped 0
for {set line 0} {$line < $lines} {incr line} {
  set y [expr {$first_y + $line * $pitch}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $pitch}]
    if {[in_macro_row $rows_box $x $y $group_width $halo_x $halo_y]} {
      continue
    }
    if {[place_group $block $site_rows $masters $tie_master $group_width $x $y $groups]} {
      incr groups
    } else {
      incr skipped
    }
  }
}
global_connect
set area [expr {$groups * $group_width * double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu / $dbu}]
utl::info FLW 982 [format "%d spare groups of %d cells placed %.1f um apart, %.1f um2; %d grid points had no room." \
  $groups [expr {[llength $masters] + 1}] $::env(SPARE_CELL_PITCH) $area $skipped]
