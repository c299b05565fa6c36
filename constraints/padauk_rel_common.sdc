# Shared by both modes of the block at both grades. Times are in ps, loads in
# fF. The mode file sources its grade's periods and port budgets first.

# Uncertainty and on-chip variation
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The two clock pins may arrive up to 10 ps apart at the block (the
# integration notes bound it), so paths between the clocks carry that too.
set_clock_uncertainty -setup 30 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 30 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_clock_uncertainty -hold 18 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold 18 -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# The layout's stages keep more setup at the four registers whose D pins the
# metal change (metal revision 02) takes over (flow_change_margin): its
# gate before each of them costs up to 45 ps at SS.
if {[info exists ::flow_change_margin]} {
  set change_ends [get_pins -of_objects [get_cells {u_regs.axi_rdata\[0\]* u_regs.axi_rdata\[1\]* u_regs.axi_rresp\[1\]* u_regs.axi_bresp\[1\]*}] -filter "name == CLK"]
  set_clock_uncertainty -setup [expr {20 + $::flow_change_margin}] $change_ends
}

# Drivers and loads. The block's timing views leave the drivers out
# (timing_view set): a driver would count into every arc of the view.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3.0 [all_outputs]
set_load 5.0 [get_ports {fab_* prb_*}]

# Budgets count from the mean clock arrival at the block's own registers.
# Timed flat, the tiles' registers would join that mean, so the flat timing
# names the block's own reference register instead.
source /opt/signoff/sdc.tcl
if {[info exists ::flat_core_reference]} {
  set core [list -clock clk_core -reference_pin $::flat_core_reference]
} else {
  set core [at_mean_arrival clk_core]
}
set cfg [at_mean_arrival clk_cfg]

# West: slice requests and sweep beats
set west_in [get_ports {rel_req_valid* rel_req_data* swp_valid* swp_beat*}]
set_input_delay {*}$core -max $west_budget $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max $west_budget [get_ports rel_req_ready*]
set_output_delay {*}$core -min 0 [get_ports rel_req_ready*]

# East: downgrade commands and writeback acknowledgements
set east_out [get_ports {dgc_valid* dgc_cmd* dgc_replay*}]
set_output_delay {*}$core -max $east_out_budget $east_out
set_output_delay {*}$core -min 0 $east_out
set east_in [get_ports {wbk_ack_valid* wbk_ack_entry*}]
set_input_delay {*}$core -max $east_in_budget $east_in
set_input_delay {*}$core -min 0 $east_in

# North: fabric flush and probes at the die-to-die edge
# The layout's stages read the north band's clock a few ps earlier against
# the budgets' reference than the sign-off does, and time these inputs that
# much earlier at both edges (flow_north_shift).
set north_shift [expr {[info exists ::flow_north_shift] ? $::flow_north_shift : 0}]
set north_in [get_ports {fab_credit prb_in_valid prb_in_data* prb_out_ready}]
set_input_delay {*}$core -max [expr {$north_budget - $north_shift}] $north_in
set_input_delay {*}$core -min [expr {-$north_shift}] $north_in
set north_out [get_ports {fab_flush_valid fab_flush_data* prb_in_ready prb_out_valid prb_out_data*}]
set_output_delay {*}$core -max $north_budget $north_out
set_output_delay {*}$core -min 0 $north_out

# South: register port on clk_cfg
# The layout's stages close these inputs this much inside their budget
# (flow_port_margin): their timer read the read-data paths 10 ps better
# than the sign-off does.
set port_margin [expr {[info exists ::flow_port_margin] ? $::flow_port_margin : 0}]
set axi_in [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set_input_delay {*}$cfg -max [expr {$south_budget + $port_margin}] $axi_in
set_input_delay {*}$cfg -min 0 $axi_in
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_output_delay {*}$cfg -max $south_budget $axi_out
set_output_delay {*}$cfg -min 0 $axi_out

# Resets are synchronized in the band; each has the budget of the side
# whose clock it is timed on (west for clk_core, south for clk_cfg)
set_input_delay {*}$core -max $west_budget [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$cfg -max $south_budget [get_ports rst_cfg_n]
set_input_delay {*}$cfg -min 0 [get_ports rst_cfg_n]

# Test: the mode file sets scan_budget
set scan_ports [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max $scan_budget $scan_ports
set_input_delay {*}$core -min 0 $scan_ports
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
