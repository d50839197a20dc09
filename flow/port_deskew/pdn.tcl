# port_deskew power grid, M1 to M6, pins on M6 for the top's M7 straps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Rails on M1 and M2 follow the rows. M5 and M6 straps form the mesh that the
# top feeds from M7 through the M6 pins at the boundary. M5 is at 1.8 um
# because the rows stop 1.5 um short of each macro, and a rail end beyond the
# last strap is fed from one side only. At 5.4 um a clock buffer on such an
# end dropped 6.4 mV, more than the partition's whole share.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Lane FIFO macros
# Their VDD and VSS are M4 bars across the whole macro. Own M5 straps over
# each macro reach them, and the core's M6 straps pass over it. At a 1.2 um
# pitch the outer pair stays 0.3 um inside the pin edge. The side halo
# keeps the core's straps off the signal pins on the pin edge. There is none
# above and below, so that the core's straps still cross the last rail
# before the rows stop short of the macro.
define_pdn_grid -name lane_fifo -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo {1.5 0 1.5 0}
add_pdn_stripe -grid lane_fifo -layer M5 -width 0.12 -spacing 0.072 -pitch 1.2 -offset 0.6
add_pdn_connect -grid lane_fifo -layers {M4 M5}
add_pdn_connect -grid lane_fifo -layers {M5 M6}
