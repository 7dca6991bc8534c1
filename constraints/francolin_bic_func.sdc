# francolin_bic functional mode

create_clock -name pix_clk -period 941 [get_ports pix_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]

# Hold the scan path off, since functional operation never shifts
set_case_analysis 0 [get_ports scan_en]
# Hold the clock gates under their enables, since test_mode only forces them open for test
set_case_analysis 0 [get_ports test_mode]

# Time the chain ends like the other ports of their clock
set scan_budget_ps {pix_clk 375 fab_clk 1250}

source [file join [file dirname [info script]] francolin_bic_common.sdc]
