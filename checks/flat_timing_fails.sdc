# Top functional constraints with core_clk's setup uncertainty 200 ps too large
source constraints/edasich_cdr_func.sdc

set_clock_uncertainty -setup 226.7 [get_clocks core_clk]
