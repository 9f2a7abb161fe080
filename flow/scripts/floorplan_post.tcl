# ----------------------------------------------------------------------
# floorplan_post.tcl    Scan flop replacement after the floorplan
# ----------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same drive and Vt, so placed
# timing already sees the scan mux. SE follows scan_en. Until the chains
# are stitched each SI takes its own flop's QN, which holds the flop's
# value in shift and costs no tie cells.

set block    [ord::get_db_block]
set database [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  error "scan replacement: no scan_en net in [$block getName]"
}

# The scan twin has two more pins, so each flop is created anew under its
# own name rather than swapped in place
set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

foreach inst $flops {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set scan_master [$database findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    error "scan replacement: no scan twin for [$inst getName]"
  }
  set name   [$inst getName]
  set data   [[$inst findITerm D] getNet]
  set clock  [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm D]   connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE]  connect $scan_enable
  if { $output == "NULL" } {
    set output [odb::dbNet_create $block ${name}_qn]
  }
  [$flop findITerm QN]  connect $output
  [$flop findITerm SI]  connect $output
}
puts "scan replacement: [llength $flops] flops on SDFH"

# OpenSTA drops the recreated flops from the exceptions that named them
# and would write those with empty -from lists. The synthesized SDC still
# names every flop correctly, so it is read again and kept for the stage.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
proc ::orfs_write_sdc { output_file } {
  file copy -force $::env(RESULTS_DIR)/1_synth.sdc $output_file
}
