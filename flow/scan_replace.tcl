# Scan flip-flop swap

source $::env(LAYOUT_SCRIPTS)/scan_common.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set kept {}

# Swap every flip-flop but the synchronizers' for its scan twin. SDFH has the
# pins of DFFHQN and the same QN, so the function holds with SE low. The odb
# swap refuses masters with more pins, so each flip-flop is made anew under
# its own name.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_flip_flop $master_name] || [string match SDF* $master_name]} {
    continue
  }
  if {[scan_kept [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    utl::error FLW 911 "Flip-flop [$inst getName] ($master_name) has no scan twin."
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    utl::error FLW 912 "Scan master $twin is not loaded."
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  incr swapped
}

# Check that every kept flip-flop is a synchronizer stage: within two gates
# (its own reset), its data comes from a port, from a flip-flop of the other
# clock or from another kept flip-flop.
foreach name $kept {
  set inst [$block findInst $name]
  set clock [flop_clock $inst]
  set ok 0
  foreach source [data_sources [[$inst findITerm D] getNet] 2] {
    if {$source eq "port"} {
      set ok 1
    } elseif {$source ne "" && [is_flip_flop [[$source getMaster] getName]]} {
      if {[flop_clock $source] ne $clock || [scan_kept [$source getName]]} {
        set ok 1
      }
    }
  }
  if {!$ok} {
    utl::warn FLW 914 "Kept flip-flop $name is no synchronizer stage: its data comes from logic of its own clock ($clock)."
  }
}

# Warn where a scan flip-flop samples another clock with no logic between,
# which is the mark of a synchronizer that the patterns missed.
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set data_net [[$inst findITerm D] getNet]
  if {$data_net eq "NULL"} {
    continue
  }
  set driver [data_driver $data_net]
  if {$driver ne "" && $driver ne "port" && [is_flip_flop [[$driver getMaster] getName]] && [flop_clock $driver] ne [flop_clock $inst]} {
    utl::warn FLW 917 "Scan flip-flop [$inst getName] samples [$driver getName] of another clock directly."
  }
}

utl::info FLW 916 "Scan swap: $swapped flip-flops to SDFH, [llength $kept] synchronizer flip-flops kept."
foreach name [lsort $kept] {
  puts "  kept $name"
}
