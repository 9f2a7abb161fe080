# ----------------------------------------------------------------------
# cts_pre.tcl    SRAM clock pins off the tree builder
# ----------------------------------------------------------------------

# The tree builder puts SRAMs on a macro tree of their own, which clocks
# them well before the registers. Their clock pins are taken off here and
# joined to the register tree after it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![string match fakeram7_* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net == "NULL" } {
    error "cts: [$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins held back"
