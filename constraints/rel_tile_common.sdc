# Shared by both modes of the tile at both grades. Times are in ps, loads in
# fF. The mode file sources its grade's period and port budgets first.

# Uncertainty and on-chip variation
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads at the tile pins. The tile's timing views leave the
# drivers out (timing_view set): a driver would count into every arc of the
# view, and the block times its own drivers.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3.0 [all_outputs]

# Budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# The block's tree places a tile's registers within about 20 ps of the
# block's mean arrival, earlier or later by corner: the tile keeps 30 ps of
# hold margin at its inputs and 40 ps of setup margin at its west and east
# ports for it (the block missed hold by up to 17 ps and setup by up to
# 10 ps at tile pins without them)
set early_in -30
set late 40

# West: slice requests and sweep beats
set west_in [get_ports {rel_req_valid rel_req_data* swp_valid swp_beat*}]
set_input_delay {*}$core -max [expr {$west_budget + $late}] $west_in
set_input_delay {*}$core -min $early_in $west_in
set_output_delay {*}$core -max [expr {$west_budget + $late}] [get_ports rel_req_ready]
set_output_delay {*}$core -min 0 [get_ports rel_req_ready]

# East: commands out, acknowledgements in
set east_out [get_ports {dgc_valid* dgc_cmd* dgc_replay*}]
set_output_delay {*}$core -max [expr {$east_out_budget + $late}] $east_out
set_output_delay {*}$core -min 0 $east_out
set east_in [get_ports {wbk_ack_valid* wbk_ack_entry*}]
set_input_delay {*}$core -max [expr {$east_in_budget + $late}] $east_in
set_input_delay {*}$core -min $early_in $east_in

# Band: registered at both ends, with up to four tiles of wire in the top
set band_in [get_ports {rst_sync_n tok_credit rel_hold}]
set_input_delay {*}$core -max $band_budget $band_in
set_input_delay {*}$core -min $early_in $band_in
set band_out [get_ports {tok_valid tok_data* stat_live* stat_idle stat_err*}]
set_output_delay {*}$core -max $band_budget $band_out
set_output_delay {*}$core -min 0 $band_out

# Test: the mode file sets scan_budget
set scan_ports [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max $scan_budget $scan_ports
set_input_delay {*}$core -min 0 $scan_ports
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
