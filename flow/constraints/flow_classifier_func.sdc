# ----------------------------------------------------------------------
# flow_classifier_func.sdc    Top constraints, functional mode
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ======================================================================
# Mode
# ======================================================================

# Scan is off in functional operation. The flow sets SDC_SCAN_FREE to
# leave both controls free, so that it repairs the shift paths as well.
if {![info exists ::env(SDC_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# ======================================================================
# Port environment
# ======================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load         5                                  [all_outputs]

# The partitions' timing views are written from an SDC without driving
# cells, so their setup and hold checks hold for a sharp edge at the pin,
# and a view carries no slew limit of its own. A slow edge at a partition
# pin delays the first cell inside by more than the view tells: in run
# ms-1 a 390 um scan link reached u_engine3/scan_in[0] at 584 ps, and flat
# timing read that path 229 ps worse than the views did. The kit's cells
# take at most 320 ps, and the same limit is set on the whole design so
# that it also binds at every partition pin.
set_max_transition 320 [current_design]

# ======================================================================
# Derates
# ======================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so their delays and checks carry
# 10%. An empty match would leave them at 5% without a word.
set sram_cells [get_lib_cells */fakeram7_*]
if {![llength $sram_cells]} {
    error "no fakeram7 Liberty cell is loaded"
}
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late  -cell_check 1.10 $sram_cells

# ======================================================================
# Port budgets
# ======================================================================

source /opt/signoff/sdc.tcl

# Flat timing (flow/scripts/flat_timing.tcl) reads this file over both
# levels' netlists, where the mean would take in the partitions' own
# registers and move every budget: by 21.6 ps at SS in run ms-2. There it
# names the registers that the top alone chose, in ::flat_reference.
proc top_clock_reference { clock } {
    if {[info exists ::flat_reference($clock)]} {
        return [list -clock $clock -reference_pin [get_pins $::flat_reference($clock)]]
    }
    return [at_mean_arrival $clock]
}
set core_clock [top_clock_reference clk]
set ring_clock [top_clock_reference ring_clk]

# Descriptor stream
set_input_delay  {*}$core_clock -max 650  [get_ports {desc_valid desc_data*}]
set_input_delay  {*}$core_clock -min 0    [get_ports {desc_valid desc_data*}]
set_output_delay {*}$core_clock -max 650  [get_ports desc_ready]
set_output_delay {*}$core_clock -min 0    [get_ports desc_ready]

# Verdict stream
set_output_delay {*}$core_clock -max 450  [get_ports verdict_*]
set_output_delay {*}$core_clock -min 0    [get_ports verdict_*]

# Register ring
set_input_delay  {*}$ring_clock -max 4000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay  {*}$ring_clock -min 0    [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {ring_in_ready ring_out_*}]
set_output_delay {*}$ring_clock -min 0    [get_ports {ring_in_ready ring_out_*}]

# Reset pins
# The asynchronous resets take an input delay on their own clock only so
# that a clocked path reaches the first synchronizer stage. check_setup
# counts an endpoint reached by an unclocked input as unconstrained, even
# under the max delay below.
set_input_delay  {*}$core_clock -max 400  [get_ports rst_n]
set_input_delay  {*}$core_clock -min 0    [get_ports rst_n]
set_input_delay  {*}$ring_clock -max 4000 [get_ports ring_rst_n]
set_input_delay  {*}$ring_clock -min 0    [get_ports ring_rst_n]

# Test, chains 0 to 7 core, chain 8 ring
set core_test_inputs  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_clock -max 400  $core_test_inputs
set_input_delay  {*}$core_clock -min 0    $core_test_inputs
set_input_delay  {*}$ring_clock -max 4000 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_clock -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$core_clock -max 400  $core_test_outputs
set_output_delay {*}$core_clock -min 0    $core_test_outputs
set_output_delay {*}$ring_clock -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0    [get_ports {scan_out[8]}]

# ======================================================================
# Clock domain crossings
# ======================================================================

# The reset pins enter reset_sync, and every other crossing is in the
# ring stop:
#
#   from        to          signal                          into
#   rst_n       clk         core reset                      u_core_reset_sync
#   ring_rst_n  ring_clk    ring reset                      u_ring_reset_sync
#   ring_clk    clk         request_toggle                  u_request_sync
#   ring_clk    clk         ring_down                       u_ring_rst_sync
#   ring_clk    clk         core_down_echo                  u_echo_sync
#   clk         ring_clk    reply_toggle                    u_reply_sync
#   clk         ring_clk    core_down                       u_core_rst_sync
#   clk         ring_clk    ring_down_echo                  u_ring_echo_sync
#   ring_clk    clk         held_opcode, _address, _data    read after u_request_sync
#   clk         ring_clk    core_reply_error, _data         read after u_reply_sync

# Registers are found by full name, with either hierarchy divider,
# because sign-off reads the layout flat. A name that finds nothing
# stops the read.
proc registers_matching {pattern} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[regexp $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        error "no register matches $pattern"
    }
    return $found
}

set crossing_bound 1000

set core_reset_stage  [registers_matching {u_core_reset_sync[./]stage1}]
set ring_reset_stage  [registers_matching {u_ring_reset_sync[./]stage1}]
set core_first_stages [registers_matching {u_ring_stop[./]u_(ring_rst|echo|request)_sync[./]stage1}]
set ring_first_stages [registers_matching {u_ring_stop[./]u_(core_rst|reply|ring_echo)_sync[./]stage1}]
set ring_held_words   [registers_matching {u_ring_stop[./](held|command)_(opcode|address|data)}]
set core_held_words   [registers_matching {u_ring_stop[./]core_reply_(error|data)}]

# Reset pins
# rst_n and ring_rst_n are asynchronous and reach only the first stage
# of their reset_sync. That wire is bounded to one cycle of the
# synchronizer's own clock, counted from the input delay above, with no
# hold check.
set ring_reset_bound 10000
set_max_delay  -ignore_clock_latency -from [get_ports rst_n]      -to $core_reset_stage $crossing_bound
set_false_path -hold                 -from [get_ports rst_n]
set_max_delay  -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_stage $ring_reset_bound
set_false_path -hold                 -from [get_ports ring_rst_n]

# Synchronizer inputs
# The wire into the first stage of each bit_sync is bounded to one core
# cycle with no hold check, because the two clocks have no phase relation.
set_max_delay  -ignore_clock_latency -from [get_clocks ring_clk] -to $core_first_stages $crossing_bound
set_false_path -hold                 -from [get_clocks ring_clk] -to $core_first_stages
set_max_delay  -ignore_clock_latency -from [get_clocks clk]      -to $ring_first_stages $crossing_bound
set_false_path -hold                 -from [get_clocks clk]      -to $ring_first_stages

# Held words
# The command and reply words stay unchanged from before their toggle
# leaves until the answer returns, and are read two synchronizer stages
# after they settle. They take the same bound with no hold check.
# Synthesis names these registers after either the held_ or the
# command_ wire, so both are searched.
set_max_delay  -ignore_clock_latency -from $ring_held_words -to [get_clocks clk]      $crossing_bound
set_false_path -hold                 -from $ring_held_words -to [get_clocks clk]
set_max_delay  -ignore_clock_latency -from $core_held_words -to [get_clocks ring_clk] $crossing_bound
set_false_path -hold                 -from $core_held_words -to [get_clocks ring_clk]
