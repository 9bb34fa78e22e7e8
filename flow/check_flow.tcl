# Placed design checks

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "check_flow: FAIL $message"
}

# Load the placed design
foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*]] {
        if {![string match *FAKE* $lib]} { read_liberty $lib }
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
puts "check_flow: [llength [$block getInsts]] instances in $::env(PLACED_DB)"

# Write the views that later checks read
write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)

# Supplies
# Every supply pin of every instance must sit on a net of its own kind.
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {[incr open_supplies] <= 10} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$open_supplies} {
    fail "$open_supplies supply pins are unconnected"
} else {
    puts "check_flow: every supply pin is connected"
}

# Macros
# Each must be placed inside the core, on the manufacturing grid, apart from the others.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid at $x $y"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set one [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "check_flow: [llength $macros] macros checked"

# Constraints
# A query that finds nothing is counted, so no constraint is silently dropped.
set empty_queries 0
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::check_flow_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::check_flow_QUERY {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            incr ::empty_queries
            puts "  QUERY $args matches nothing"
        }
        return $found
    }]
}
read_sdc $::env(SDC_FILE)
if {$empty_queries} {
    fail "$empty_queries constraint queries match nothing"
} else {
    puts "check_flow: every constraint query matches"
}

# Unconstrained endpoints, unclocked registers and missing port delays
# check_setup prints nothing for a clean design.
sta::with_output_to_variable gaps { check_setup -verbose }
if {[string trim $gaps] ne ""} {
    puts $gaps
    fail "the constraints leave gaps"
} else {
    puts "check_flow: no unconstrained endpoint"
}

puts "check_flow: $failures failures"
if {$failures} {
    exit 1
}
