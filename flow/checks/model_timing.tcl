# ----------------------------------------------------------------------
# model_timing.tcl    Port slack of the top, routed or by its view
# ----------------------------------------------------------------------

# Run by sta twice a corner: MODEL_RUN=routed reads the routed top with
# its parasitics and the partition's views, MODEL_RUN=view reads a wrapper
# around the top's own Liberty view
set corner $::env(MODEL_CORNER)
set run    $::env(MODEL_RUN)

foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}

if { $run == "routed" } {
  read_liberty $::env(MODEL_ENGINE_DIR)/tree_engine_$corner.lib
  read_verilog $::env(MODEL_TOP_DIR)/final.v
  link_design flow_classifier
  read_spef $::env(MODEL_TOP_DIR)/final.spef
  set ::clock_tree_built 1
  read_sdc $::env(MODEL_SDC)
  set_propagated_clock [all_clocks]
} elseif { $run == "view" } {
  read_liberty $::env(MODEL_VIEW)
  read_verilog $::env(MODEL_WRAPPER)
  link_design flow_classifier_model

  # The wrapper holds no register, so the SDC's exceptions, which name the
  # top's registers, cannot be read on it. Its clocks, mode, port
  # environment, derates and budgets come from the same file, up to the
  # section of the clock domain crossings, and the budgets then count from
  # the ideal edge at the clock pin.
  set sdc_in [open $::env(MODEL_SDC) r]
  set sdc_text [read $sdc_in]
  close $sdc_in
  set title "# Clock domain crossings"
  set cut [string first $title $sdc_text]
  if { $cut < 0 || [string first $title $sdc_text [expr { $cut + 1 }]] >= 0 } {
    error "model_timing: no single section \"$title\" in $::env(MODEL_SDC)"
  }
  set sdc_file $::env(MODEL_OUT).sdc
  set sdc_out [open $sdc_file w]
  puts $sdc_out [string range $sdc_text 0 [expr { $cut - 1 }]]
  close $sdc_out
  read_sdc $sdc_file

  # Timed as a chip times it once its tree is built. In ideal mode the
  # view's clock tree delay would stand in for the tree, taking the early
  # insertion for setup and the late one for hold.
  set_propagated_clock [all_clocks]
} else {
  error "model_timing: MODEL_RUN is routed or view, not $run"
}

# ----------------------------------------------------------------------
# Slack by port
# ----------------------------------------------------------------------

# Worst slack and clock of the paths of a kind from or to a port
proc port_slack { kind side port } {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -$side $port -group_path_count 1] {
    if { $worst == "" || [get_property $path slack] < [get_property $worst slack] } {
      set worst $path
    }
  }
  if { $worst == "" } {
    return [list none none]
  }
  # The port's own budget clock: the launch clock of an input, the
  # capture clock of an output
  set clock [get_property $worst [expr { $side == "from" ? "startpoint_clock" : "endpoint_clock" }]]
  return [list [format "%.2f" [get_property $worst slack]] [get_name $clock]]
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}

set out [open $::env(MODEL_OUT) w]
puts $out "port\tdirection\tcheck\tslack\tclock"
set ports {}
foreach port [get_ports *] {
  lappend ports [list [get_full_name $port] $port]
}
foreach entry [lsort -index 0 $ports] {
  lassign $entry name port
  if { $name in $clock_ports } {
    continue
  }
  set direction [get_property $port direction]
  set side [expr { $direction == "input" ? "from" : "to" }]
  foreach {check kind} { setup max hold min } {
    lassign [port_slack $kind $side $port] slack clock
    puts $out [join [list $name $direction $check $slack $clock] "\t"]
  }
}

# The clock's arrival at each clock pin of the view, from the port's
# driving cell
if { $run == "view" } {
  foreach clock [all_clocks] {
    set pin [get_pins u_top/[get_full_name [get_property $clock sources]]]
    puts $out [join [list [get_full_name $pin] clock early \
      [format "%.2f" [get_property $pin arrival_min_rise]] [get_name $clock]] "\t"]
    puts $out [join [list [get_full_name $pin] clock late \
      [format "%.2f" [get_property $pin arrival_max_rise]] [get_name $clock]] "\t"]
  }
}
close $out
puts "model_timing: $run $corner, [llength [get_ports *]] ports to $::env(MODEL_OUT)"
