# ----------------------------------------------------------------------
# pdn.tcl    Power grid of the classifier top
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps as in the partitions, M8 and M9 mesh above. M6 is
# left to the partitions, whose obstructions split any top strap there
# into pieces that pdngen cannot join.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.8   -pitch 20.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.8   -pitch 20.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# V6 vias stand 34 nm apart by default where the rule asks 45
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}

# Record SRAMs, M4 supply pins under the M5 straps
define_pdn_grid -name record_rams -voltage_domains CORE -macro \
  -cells fakeram7_2048x39 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid record_rams -layers {M4 M5}

# Partitions, joined on their M6 supply pins from the M9 straps above
define_pdn_grid -name engines -voltage_domains CORE -macro -cells tree_engine
add_pdn_connect -grid engines -layers {M6 M9} -cut_pitch {0.34 0.08}
