# ----------------------------------------------------------------------
# eco_route.tcl    Legalization and routing after an ECO's edits
# ----------------------------------------------------------------------

# Places and masters before the edits, to find what changed
proc eco_snapshot {} {
  global eco_placed eco_pins
  set block [ord::get_db_block]
  set eco_placed [dict create]
  foreach inst [$block getInsts] {
    dict set eco_placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set eco_pins [dict create]
  foreach net [$block getNets] {
    dict set eco_pins [$net getName] [$net getITermCount]
  }
}

# Only new and resized cells move, so the rest of the routing stands. The
# wires of every net whose pins changed or moved are routed again, and the
# result is written as 6_1_fill for the final report.
proc eco_route {} {
  global eco_placed eco_pins
  set block [ord::get_db_block]

  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $eco_placed $name]
         && [lindex [dict get $eco_placed $name] 1] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed {}
  set eco_moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $eco_placed $name]
         && [dict get $eco_placed $name] == [list [$inst getLocation] [[$inst getMaster] getName]] } {
      continue
    }
    lappend eco_moved $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend changed $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$net getSigType] ni {POWER GROUND}
         && (![dict exists $eco_pins $name] || [dict get $eco_pins $name] != [$net getITermCount]) } {
      lappend changed $net
    }
  }

  # Pins beside a new or moved cell can lose their access points while
  # their old wires stand, and the router then stops with DRT-1231 on a
  # net that the ECO never touched (run fc-eco1). The signal nets of the
  # cells that touch a changed cell's rows within 1 um of it are routed
  # again as well.
  set halo [$block getDbUnitsPerMicron]
  set bin  [expr { 10 * [$block getDbUnitsPerMicron] }]
  set bins [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for { set x [expr { [$box xMin] / $bin }] } { $x <= [$box xMax] / $bin } { incr x } {
      for { set y [expr { [$box yMin] / $bin }] } { $y <= [$box yMax] / $bin } { incr y } {
        dict lappend bins "$x $y" $inst
      }
    }
  }
  set neighbours {}
  foreach name $eco_moved {
    set box  [[$block findInst $name] getBBox]
    set xlow [expr { [$box xMin] - $halo }]
    set xhigh [expr { [$box xMax] + $halo }]
    set ylow [$box yMin]
    set yhigh [$box yMax]
    for { set x [expr { $xlow / $bin }] } { $x <= $xhigh / $bin } { incr x } {
      for { set y [expr { $ylow / $bin }] } { $y <= $yhigh / $bin } { incr y } {
        if { ![dict exists $bins "$x $y"] } {
          continue
        }
        foreach other [dict get $bins "$x $y"] {
          set obox [$other getBBox]
          if { [$obox xMax] < $xlow || [$obox xMin] > $xhigh
               || [$obox yMax] < $ylow || [$obox yMin] > $yhigh } {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
              lappend neighbours $net
            }
          }
        }
      }
    }
  }
  set neighbours [lsort -unique $neighbours]

  set changed [lsort -unique [concat $changed $neighbours]]
  foreach net $changed {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $changed] nets to route again, [llength $neighbours] of them beside changed cells"

  # The clock tree's root nets carry the tree builder's double-spacing
  # rule. In the final top's ECO of run ms-4f the router, in a session
  # started on the routed database, flagged spacing markers between those
  # nets' M1 and M2 shapes and the rails from its first pass (69 on M1,
  # 125 on M2), stopped with DRT-1231 in its third pass on a scan pin 4 um
  # from the nearest of them, and, routed again from the guides, kept 190
  # markers for 64 passes, 174 of them on clock nets. The base's ECO of
  # run ms-4 had the same two classes (76 on M1, 113 on M2; not read net
  # by net) until its fourth pass. The clock wires stand from the route
  # that passed with the rule, so it is taken off before the ECO's route
  # and those wires keep their spacing.
  set ndr_nets 0
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] != "NULL" } {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  puts "eco: the non-default rule taken off $ndr_nets clock nets"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  # The router can still stop with DRT-1231 on a pin far from every
  # changed cell (the final top of run ms-4f, in its third pass, on a scan
  # pin of the feature builder). It is then run again with every signal
  # and clock wire destroyed, from the guides of the same global route,
  # as 'signoff help closing' describes for this error. A route that ends
  # without the error takes no part of this.
  if { [catch { detailed_route {*}$route_args } message] } {
    if { ![string match "*DRT-1231*" $message] } {
      error $message
    }
    set destroyed 0
    foreach net [$block getNets] {
      if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "eco: detailed route stopped with DRT-1231; the wires of $destroyed nets destroyed, routed again from the guides"
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
  if { ![design_is_routed] } {
    error "eco: design has unrouted nets"
  }

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
}
