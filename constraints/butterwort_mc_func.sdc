# ----------------------------------------------------------------------
# butterwort_mc_func.sdc    functional mode constraints
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set clk_period    1250
set pclk_period   10000
set scan_budget   500

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional operation keeps scan off. The scan-in hold checks stay in place with scan_en low,
# so the flow still repairs shift paths from this mode.
set_case_analysis 0 [get_ports scan_en]

# Functional operation keeps test mode off.
set_case_analysis 0 [get_ports test_mode]

source constraints/butterwort_mc_common.sdc
