# port_deskew, timing views for the top (ps, fF)

# One Liberty view a corner serves the top in both modes, so the view is
# written with the functional constraints whole and the scan pins set free.
# The lane muxes then pass rx_clk and scan_clk alike, and each lane port gets
# arcs against both clock pins. The top holds the clock pins of the other mode
# low, which leaves that mode's arcs without a clock.
source [file join [file dirname [info script]] port_deskew.func.sdc]

# Mode
# Both the functional and the scan inputs of the scan flops stay timed.
unset_case_analysis [get_ports {scan_mode scan_en scan_clk}]

# The scan ports' setup, cut in function mode, is timed in shift, so the view
# keeps its arcs.
unset_path_exceptions -setup -from [get_ports scan_in_*]
unset_path_exceptions -setup -to [get_ports scan_out_*]

# Scan clock
# In shift the top brings scan_clk to the clk_core and ring_clk pins as well,
# where the view's clk_core and ring_clk arcs stand for it.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
