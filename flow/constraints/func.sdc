# Functional mode, in ps and fF
set core_period 941
set apb_period 10000
set crossing_bound 941
set scan_value 0
set tone_budget 420
set weight_budget 380
set eq_budget 470
set report_budget 400
set apb_budget 4000
set scan_budget 400
source flow/constraints/common.sdc
