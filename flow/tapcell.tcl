# Well taps

# Cut the rows around the macros and put taps every 25 um. The end caps are
# the tap cell too, so every row piece, down to the 4 um rows in the pin
# channels where the bank request registers sit, starts and ends on a tap.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Check that every row holds a tap
set block [ord::get_db_block]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr bare
  }
}
if {$bare} {
  utl::error FLW 961 "$bare of [llength [$block getRows]] rows have no tap."
}
utl::info FLW 962 "Every one of [llength [$block getRows]] rows holds a tap."
