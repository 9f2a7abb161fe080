# ----------------------------------------------------------------------
# handoff_sdc_check.tcl    Worst slack by port group of one SDC
# ----------------------------------------------------------------------

set level   $::env(CHECK_LEVEL)
set side    $::env(CHECK_SIDE)
set corners $::env(CHECK_CORNERS)
set spef    $::env(CHECK_SPEF)

# ======================================================================
# Design and constraints
# ======================================================================

# The project side runs in openroad on the routed database, the hand-off
# side in a bare sta with the netlist, Liberty, parasitics and the written
# SDC alone
if { $side == "project" } {
  unset -nocomplain ::env(SDC_SCAN_FREE) ::env(SDC_TIMING_VIEWS)
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(CHECK_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(CHECK_ODB)
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  puts "check: sdc begin"
  source $::env(CHECK_SOURCE_SDC)
  puts "check: sdc end"
  set_propagated_clock [all_clocks]

  # Once the SDC has asked for an arrival, the timer keeps each net's
  # reduced load, so the parasitics are read again, as sign-off does.
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} elseif { $side == "handoff" } {
  if { [llength $corners] != 1 } {
    error "handoff_sdc_check: one corner a bare session, not $corners"
  }
  foreach lib $::env(CHECK_LIBS_$corners) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $level
  puts "check: sdc begin"
  read_sdc $::env(CHECK_HANDOFF_SDC)
  puts "check: sdc end"
  read_spef $spef
} else {
  error "handoff_sdc_check: CHECK_SIDE is project or handoff, not $side"
}

# ======================================================================
# Port groups
# ======================================================================

# Interfaces of each level, inputs and outputs apart
if { $level == "flow_classifier" } {
  set groups {
    descriptor_in  {desc_valid desc_data*}
    descriptor_out {desc_ready}
    verdict_out    {verdict_*}
    ring_in        {ring_in_valid ring_in_data*}
    ring_out       {ring_in_ready ring_out_*}
    reset_in       {rst_n ring_rst_n}
    test_in        {scan_en test_mode scan_in*}
    test_out       {scan_out*}
  }
  set macro_cells {fakeram7_* tree_engine}
} elseif { $level == "tree_engine" } {
  set groups {
    vector_in      {vector_valid vector_features* vector_tag*}
    vector_out     {vector_ready}
    result_out     {result_*}
    ring_in        {ring_in_*}
    ring_out       {ring_out_*}
    reset_in       {rst_n ring_rst_n}
    test_in        {scan_en test_mode scan_in*}
    test_out       {scan_out*}
  }
  set macro_cells {fakeram7_*}
} else {
  error "handoff_sdc_check: no port groups for $level"
}

# Every port must fall in exactly one group
set grouped {}
foreach {group patterns} $groups {
  foreach port [get_ports $patterns] {
    lappend grouped [get_full_name $port]
  }
}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set count [llength [lsearch -all -exact $grouped $name]]
  if { $count != 1 } {
    error "handoff_sdc_check: port $name is in $count groups"
  }
}

# Register to register, with the SRAMs, partitions and clock gates
set macros {}
foreach pattern $macro_cells {
  set macros [concat $macros [get_cells -filter "ref_name =~ $pattern" *]]
}
set gates [get_cells -filter "ref_name =~ ICG*" *]
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
foreach pin [get_pins -of_objects [concat $macros $gates]] {
  if { [get_property $pin direction] != "input" } {
    continue
  }
  if { [sta::is_clock $pin] } {
    if { [lsearch -exact $macros [$pin instance]] >= 0 } {
      lappend launch $pin
    }
  } else {
    lappend capture $pin
  }
}

# ======================================================================
# Worst slack
# ======================================================================

# Worst slack in ps over the path groups, or "none"
proc worst_slack { kind corner args } {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    return none
  }
  set worst ""
  foreach path $paths {
    set slack [expr { [$path slack] * 1e12 }]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return [format "%.3f" $worst]
}

set corner_names [expr { $side == "handoff" ? "default" : $corners }]
foreach corner $corners name $corner_names {
  foreach kind { max min } {
    foreach {group patterns} $groups {
      set ports [get_ports $patterns]
      if { [string match *_in $group] } {
        set slack [worst_slack $kind $name -from $ports]
      } else {
        set slack [worst_slack $kind $name -to $ports]
      }
      puts "check: slack $corner $kind $group $slack"
    }
    puts "check: slack $corner $kind registers [worst_slack $kind $name -from $launch -to $capture]"
    puts "check: slack $corner $kind all [worst_slack $kind $name]"
  }
}

# ======================================================================
# Reference registers
# ======================================================================

# The project SDC may choose another register at a single corner than the
# hand-off SDC names. Both are reported with their early and late arrival,
# which bound the shift of every port budget of that clock.
proc arrivals { pin corner } {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach kind { min max } {
    dict for {key time} [::clock_arrival::edges $vertex rise $kind] {
      lassign $key clock at edge
      if { $at == $corner && $edge == "rise" } {
        lappend times [format "%.3f" [expr { $time * 1e12 }]]
      }
    }
  }
  if { [llength $times] != 2 } {
    error "handoff_sdc_check: no early and late arrival at [get_full_name $pin]"
  }
  return $times
}

if { $side == "project" } {
  set named {}
  set sdc [open $::env(CHECK_HANDOFF_SDC) r]
  foreach line [split [read $sdc] \n] {
    if { [regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin] } {
      dict set named $clock $pin
    }
  }
  close $sdc
  foreach corner $corners {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      set clock [lindex [split $key ,] 0]
      set pin $::clock_arrival::chosen($key)
      puts "check: reference $corner project $clock [arrivals $pin $corner] [get_full_name $pin]"
    }
    dict for {clock name} $named {
      puts "check: reference $corner handoff $clock [arrivals [get_pins $name] $corner] $name"
    }
  }
}
puts "check: end"
