# Block, scan shift mode at 200 MHz, 1.6 GHz grade: the functional ports keep the
# grade's budgets
source constraints/padauk_rel_grade_1600.sdc
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]

# the chains shift
set_case_analysis 1 [get_ports scan_en]

# scan ports in shift mode, as the limits give them
set scan_budget 600

source constraints/padauk_rel_common.sdc
