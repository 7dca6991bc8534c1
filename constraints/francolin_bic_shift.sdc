# francolin_bic scan shift mode

create_clock -name pix_clk -period 5000 [get_ports pix_clk]
create_clock -name fab_clk -period 5000 [get_ports fab_clk]

# Select the scan input of every flop for shifting
set_case_analysis 1 [get_ports scan_en]
# Force every clock gate open, so that each flop shifts in every cycle
set_case_analysis 1 [get_ports test_mode]

set scan_budget_ps {pix_clk 2000 fab_clk 2000}

source [file join [file dirname [info script]] francolin_bic_common.sdc]
