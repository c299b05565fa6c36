# Block, functional mode, 1.6 GHz grade
source constraints/padauk_rel_grade_1600.sdc
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_cfg is clk_core divided by two in the die's clock controller, so both
# start from one origin and their paths are timed as synchronous
create_clock -name clk_cfg -period $cfg_period -waveform [list 0 $core_period] [get_ports clk_cfg]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# the tester samples no scan output in functional mode, so the scan ports
# get all but 10 ps of the period there
set scan_budget 10

source constraints/padauk_rel_common.sdc
