# Routing of the spare-gate patch

set eco_dir $::env(ECO_DIR)

# Start a scratch design from the patched DEF, on the release database's
# technology and masters. Routing on the database itself crashes, so the
# DEF is read into a fresh block; the masters' access points of the old
# block go with it.
read_db $::env(RELEASE_DB)
foreach point [[ord::get_db_block] getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $eco_dir/patched.def
set block [ord::get_db_block]

# Read the nets that the patch changed
set eco_nets [dict create]
set net_file [open $eco_dir/eco_nets.txt]
foreach name [split [string trim [read $net_file]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    puts "spare_route: FAIL, no net $name in the patched DEF"
    exit 1
  }
  dict set eco_nets $name 1
}
close $net_file

# Hold every net outside the patch: its wires become special wires, shape
# for shape, which the router routes around and never moves
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special_wire $via $x $y NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  incr held
}
puts "spare_route: $held nets held, $shapes shapes and vias made special"

# Route the patch's nets on M2 to M4. Wires on M1 entered one tie pin twice
# and closed a loop through the pin's shape, so M1 is left to the vias.
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1

# Fail on any fault that the router's wiring check finds
source $::env(WIRING_CHECK)
set faults [wiring_faults]
puts "spare_route: $faults wiring faults"
if {$faults != 0} {
  puts "spare_route: FAIL, the routed nets have wiring faults"
  exit 1
}

write_def $eco_dir/routed.def
puts "spare_route: wrote $eco_dir/routed.def"
