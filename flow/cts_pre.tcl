# Clock tree preparation

# Take the SRAM clock pins off their net, so that the tree is built for the
# registers alone. The tree builder would put the macros on a tree of their
# own, balanced apart from the registers; cts_post.tcl hangs each one on the
# register tree at the point that clocks it before its request register.
set ::sram_clock_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}
utl::info FLW 941 "[dict size $::sram_clock_nets] SRAM clock pins taken off the tree."
