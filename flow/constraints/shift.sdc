# Scan shift mode, in ps and fF
set core_period 10000
set apb_period 10000
set crossing_bound 10000
set scan_value 1
set tone_budget 4000
set weight_budget 4000
set eq_budget 4000
set report_budget 4000
set apb_budget 4000
set scan_budget 4000
source flow/constraints/common.sdc
