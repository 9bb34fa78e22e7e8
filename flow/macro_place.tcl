# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the banks by master and name
set banks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram_256x64"} {
    continue
  }
  if {[regexp {u_data_bank_([0-9]+)[./]} [$inst getName] -> index]} {
    dict set banks D$index $inst
  } elseif {[regexp {u_twiddle_bank_([0-9]+)[./]} [$inst getName] -> index]} {
    dict set banks T$index $inst
  } else {
    utl::error FLW 901 "Macro [$inst getName] belongs to no data or twiddle bank."
  }
}

# Set 0 and T0 form the north row, set 1 and T1 the south row, read west to east.
# Pairs face each other across an 8 um pin channel, with 2 um between backs,
# and the gap west of each twiddle bank carries the APB pins in the north row
# and the clock, reset and scan pins in the south row.
set north {D0 D1 D2 D3 T0 D4 D5 D6 D7}
set south {D8 D9 D10 D11 T1 D12 D13 D14 D15}
set south_orient {MY R0 MY R0 R0 MY R0 MY R0}
set gaps {8.0 2.0 8.0 14.0 2.0 8.0 2.0 8.0 0.0}
foreach name [concat $north $south] {
  if {![dict exists $banks $name]} {
    utl::error FLW 902 "Bank $name has no fakeram_256x64 instance."
  }
}
if {[dict size $banks] != 18} {
  utl::error FLW 903 "Expected 18 banks, found [dict size $banks]."
}

# Centre the rows
set master [[dict get $banks D0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set row_width [expr {9 * $macro_width + [tcl::mathop::+ {*}$gaps]}]
set site_width 0.054
set row_left [expr {$core_left + round(($core_right - $core_left - $row_width) / 2.0 / $site_width) * $site_width}]
if {$row_left < $core_left} {
  utl::error FLW 904 "Macro rows ($row_width um) are wider than the core."
}

# Keep every macro pin on an M4 track (pitch 0.048 um, offset 0.012 um). A
# macro in R0 or MY needs an origin on the track pitch, and one flipped
# about X an origin half a pitch off, because the pins lie 0.060 um above
# the macro's lower edge.
set track 0.048
set south_y [expr {ceil(($core_bottom - 1e-6) / $track) * $track}]
set north_y [expr {floor(($core_top - $macro_height - $track / 2.0 + 1e-6) / $track) * $track + $track / 2.0}]

# Place both rows, the north one mirrored about X so that every macro's
# address, enable and clock pins face the band between the rows.
set mirror {MY R180 R0 MX}
set x $row_left
foreach south_name $south north_name $north orient $south_orient gap $gaps {
  set north_orient [dict get $mirror $orient]
  set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  place_macro -macro_name [[dict get $banks $south_name] getName] -location [list $x $south_y] -orientation $orient -exact
  place_macro -macro_name [[dict get $banks $north_name] getName] -location [list $x $north_y] -orientation $north_orient -exact
  puts [format "%-4s %-6s %9.3f %9.3f    %-4s %-6s %9.3f %9.3f" $south_name $orient $x $south_y $north_name $north_orient $x $north_y]
  set x [expr {$x + $macro_width + $gap}]
}

# Fix them
dict for {name inst} $banks {
  $inst setPlacementStatus FIRM
}

# Keep cells out of a 2 um halo round each macro, by a placement blockage
# that the design carries to every later step, and by the cut rows there.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
dict for {name inst} $banks {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - round($halo_x * $dbu))}] \
    [expr {max([$core yMin], [$box yMin] - round($halo_y * $dbu))}] \
    [expr {min([$core xMax], [$box xMax] + round($halo_x * $dbu))}] \
    [expr {min([$core yMax], [$box yMax] + round($halo_y * $dbu))}]
}

# Fence each bank's request register into the half channel beside its pins,
# and into the strip of the gap beside a twiddle bank's pins.
dict for {name inst} $banks {
  set box [$inst getBBox]
  set width [expr {[string match T* $name] ? 3.0 : 2.0}]
  if {[$inst getOrient] in {MY R180}} {
    set left [expr {[$box xMax] / double($dbu) + $halo_x}]
    set right [expr {$left + $width}]
  } else {
    set right [expr {[$box xMin] / double($dbu) - $halo_x}]
    set left [expr {$right - $width}]
  }
  set region [odb::dbRegion_create $block "${name}_request"]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [$box yMin] [expr {round($right * $dbu)}] [$box yMax]
  $region setRegionType INCLUSIVE
  set prefix [lindex [split [$inst getName] ./] 0]
  set members 0
  foreach cell [$block getInsts] {
    if {$cell ne $inst && [regexp "^${prefix}\[./\]" [$cell getName]]} {
      $region addInst $cell
      incr members
    }
  }
  puts [format "%-4s request region %8.3f to %8.3f, %d cells" $name $left $right $members]
}
