# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# Sort the ports by edge
set edges {west {s_axis_*} east {m_axis_*} north {apb_*} trace {trace_*} south {clk pclk rst_n presetn scan_*}}
set ports [dict create west {} east {} north {} trace {} south {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    utl::error FLW 921 "Port $name has no edge."
  }
  dict lappend ports $side $name
}

# Order bus bits by index
proc port_order {a b} {
  regexp {^([^\[]*)(\[([0-9]+)\])?$} $a -> base_a - index_a
  regexp {^([^\[]*)(\[([0-9]+)\])?$} $b -> base_b - index_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {($index_a eq "" ? 0 : $index_a) - ($index_b eq "" ? 0 : $index_b)}]
}

# Find the gap west of a twiddle bank, between it and its neighbour's back
proc twiddle_gap {block dbu index} {
  set twiddle ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp "u_twiddle_bank_${index}\[./\]" [$inst getName]]} {
      set twiddle $inst
    }
  }
  if {$twiddle eq ""} {
    utl::error FLW 922 "No twiddle bank $index."
  }
  set box [$twiddle getBBox]
  set right [expr {[$box xMin] / double($dbu)}]
  set left 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64" || $inst eq $twiddle} {
      continue
    }
    set other [$inst getBBox]
    set edge [expr {[$other xMax] / double($dbu)}]
    if {$edge <= $right && $edge > $left && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      set left $edge
    }
  }
  return [list $left $right]
}

# Place a row of pins on every step-th track of a layer, centred on a point
proc place_row {names layer axis centre fixed pitch offset step} {
  set spacing [expr {$pitch * $step}]
  set count [llength $names]
  set first [expr {$centre - ($count - 1) * $spacing / 2.0}]
  set first [expr {round(($first - $offset) / $pitch) * $pitch + $offset}]
  set position $first
  foreach name $names {
    if {$axis eq "x"} {
      place_pin -pin_name $name -layer $layer -location [list $position $fixed] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $fixed $position] -force_to_die_boundary
    }
    set position [expr {$position + $spacing}]
  }
  utl::info FLW 923 [format "%d pins on %s from %.3f to %.3f" $count $layer $first [expr {$position - $spacing}]]
}

# Place the streams on M4 at the middle of the west and east edges
set west [lsort -command port_order [dict get $ports west]]
set east [lsort -command port_order [dict get $ports east]]
place_row $west M4 y $core_middle $die_left 0.048 0.012 4
place_row $east M4 y $core_middle $die_right 0.048 0.012 4

# Place APB on M5 through the gap in the north row
lassign [twiddle_gap $block $dbu 0] gap_left gap_right
set north [lsort -command port_order [dict get $ports north]]
place_row $north M5 x [expr {($gap_left + $gap_right) / 2.0}] $die_top 0.048 0.012 3

# Place the bank trace outputs on M5 across the top of T0, clear of the
# APB pins in the gap beside it
set trace [lsort -command port_order [dict get $ports trace]]
set twiddle_left [lindex [twiddle_gap $block $dbu 0] 1]
set macro_width [expr {[[[ord::get_db] findMaster fakeram_256x64] getWidth] / double($dbu)}]
place_row $trace M5 x [expr {$twiddle_left + $macro_width / 2.0}] $die_top 0.048 0.012 3

# Place clocks, resets and scan on M5 through the gap in the south row,
# with the clocks in the middle
lassign [twiddle_gap $block $dbu 1] gap_left gap_right
set south_ports [dict get $ports south]
set scan_in [lsort -command port_order [lsearch -all -inline $south_ports scan_in*]]
set scan_out [lsort -command port_order [lsearch -all -inline $south_ports scan_out*]]
set middle {}
foreach name {scan_en rst_n clk pclk presetn scan_mode} {
  if {$name in $south_ports} {
    lappend middle $name
  }
}
set south [concat $scan_in $middle $scan_out]
if {[llength $south] != [llength $south_ports]} {
  utl::error FLW 924 "South ports [lsort $south_ports] are not all placed."
}
place_row $south M5 x [expr {($gap_left + $gap_right) / 2.0}] $die_bottom 0.048 0.012 3
