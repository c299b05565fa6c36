# Tile placement: global placement, scan chains by location, legalization
# and repair of slew, load and setup

source flow/common.tcl
source flow/scan.tcl
set design rel_tile
read_kit
read_db $build/rel_tile/1_floorplan.odb
read_sdc [layout_sdc rel_tile]
set_wires
set_repair_cells

# a buffer at every port, so that no port meets logic directly
buffer_ports -inputs -outputs

global_placement -density $place_density -timing_driven -routability_driven

# the chains' lengths, which the block's stitching reads
set record [open $build/rel_tile/scan_chains.txt w]
puts $record [stitch_scan_chains 4 scan_in scan_out]
close $record

# the scan output buffers join the supplies
global_connect

# Each input's buffer stands at its pin and is strong, so that the port's
# own net is a short stub. Placed by their loads, the buffers (HB1xp67) left
# up to 21 fF of wire on ten port nets, which the tile's views lump into the
# pin's capacitance: driven by the specification's BUFx2, those arcs read up
# to 9.4 ps off the routed timing.
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set placed 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getName] eq "clk_core"} continue
  set net [$term getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set loads [$net getITerms]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
    # the scan inputs, which the stitching took straight to a flop
    insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_L -location [list $x $y] \
      -buffer_name input_pin -net_name input_pin_net
    set buffer [[lindex [$net getITerms] 0] getInst]
  } else {
    $buffer swapMaster $strong
  }
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  incr placed
}
puts "input buffers at their pins: $placed"

# The outputs' buffers likewise: a BUFx2 placed by its driver drove the
# wire to its pin, and the view's small load limit then had the block's
# repair string four buffers behind rel_req_ready[7] in the channel below
# tile 7 (-2.7 ps flat at 1.6 GHz)
set placed 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "OUTPUT" || [string match scan_* [$term getName]]} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "" || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} continue
  set box [$term getBBox]
  $buffer swapMaster $strong
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  incr placed
}
puts "output buffers at their pins: $placed"

detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

# Spare clusters in free sites, four rows of three: each row lies in one
# chain's band, and no cell of the core is more than about 21 um from a
# cluster. One spare flop a cluster: with two, three or four the clock
# tree builder, held to its skew bound, built the tree with 670 to 690
# buffers instead of about 390, 30 ps later and 3% more power.
source flow/spares.tcl
set core [$block getCoreArea]
set core_w [expr {([$core xMax] - [$core xMin]) / 1000.0}]
set core_h [expr {([$core yMax] - [$core yMin]) / 1000.0}]
for {set row 0} {$row < 4} {incr row} {
  for {set col 0} {$col < 3} {incr col} {
    add_spare_cluster tile r${row}c$col \
      [expr {[$core xMin] / 1000.0 + ($col + 0.5) * $core_w / 3}] \
      [expr {[$core yMin] / 1000.0 + ($row + 0.5) * $core_h / 4}] $spare_mix_tile 1 core
  }
}
legalize_spares
tie_spares
set clock_net [[[$block findBTerm clk_core] getNet] getName]
set lengths [stitch_spare_flops 4 [list core $clock_net]]
global_connect
check_placement

# the chains' lengths with the spare flops, for the block's stitching
set record [open $build/rel_tile/scan_chains.txt w]
puts $record $lengths
close $record
puts "scan: chains of [join $lengths {, }] flops with the spares"
estimate_parasitics -placement

save_stage 2_place
save_netlist 2_place
report_stage 2_place
