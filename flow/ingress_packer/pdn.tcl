# Power grid of the top

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Die grid, fed from the bumps on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails and straps in the strip, west column and channels
# M6 straps are twice as far apart as in the partition, because the write bus
# needs the M6 tracks. M5 is at 2.7 um because the rails under and between
# the slices fed the cluster's leaf buffers from M5 straps 5.4 um apart, which
# left 20.2 mV of drop there at Liberty power.
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# M7 runs over everything and picks up the partitions' M6 pins. At a 10.8 um
# pitch the partitions' pins read 21.7 mV of drop at Liberty power, at 5.4 um
# 15.4 mV.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0

# M8 and M9 mesh
# VDD and VSS pairs every 5 um in both directions, with a pair centred on
# every bump row and column and VDD on the low side. The straps are 1.5 um
# wide and 1 um apart, the least spacing that straps of the die's length may
# have. A bump lands on the strap of its own rail next to its centre. Pairs of
# 2 um straps every 10 um left 4.0% of drop on this outline at Liberty power,
# and the 5 um mesh 3.6% (runs/closure_power.rst).
set mesh_pitch 5.0
set strap 1.5
set gap 1.0
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
# The bump grid comes from the floorplan (BUMP_FIRST_X, BUMP_FIRST_Y).
set first_strap_x [expr {$::env(BUMP_FIRST_X) - ($strap + $gap) / 2}]
set first_strap_y [expr {$::env(BUMP_FIRST_Y) - ($strap + $gap) / 2}]
add_pdn_stripe -grid top -layer M8 -width $strap -spacing $gap -pitch $mesh_pitch \
  -offset [expr {fmod($first_strap_y - $core_y, $mesh_pitch)}] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $strap -spacing $gap -pitch $mesh_pitch \
  -offset [expr {fmod($first_strap_x - $core_x, $mesh_pitch)}] -starts_with POWER

# Vias
# The deck wants 45 nm between V6 cuts where the LEF allows 34, and V8 arrays
# at the LEF pitch fail the wire check, so both get a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 pins up to the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells port_deskew
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# Slice macros
# Their VDD and VSS are M4 bars across the whole macro. Each slice gets its
# own M5 straps at a 1.2 um pitch over the bars, as the lane FIFOs in the
# partition do, and its own M7 straps at 2.176 um, which meet the top's M6
# straps over the slice in five times as many via stacks as the top's M7 alone
# and take the current straight up to the M8 mesh. M6 over the slices stays
# the bus's. The M5 straps are 0.504 um wide and 0.096 um apart, which leaves
# the slices' M5 to the grid. At 0.312 um the top missed its drop share by
# 0.009 points at a slice, and at 0.408 um with 0.192 um gaps the write buses
# missed setup by 286 ps at global route (runs/closure_power.rst). The outer
# pairs stay 0.25 um or more inside the pin edge, and the grid's halo stays
# inside the rows' halo, which is 2 um at the sides and two rows above and
# below. With these the slices' drop fell from 25 to 17.5 mV at Liberty power.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2.0 0.5 2.0 0.5}
add_pdn_stripe -grid slices -layer M5 -width 0.504 -spacing 0.096 -pitch 1.2 -offset 0.6
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.544 -pitch 2.176 -offset 0.6
add_pdn_connect -grid slices -layers {M4 M5}
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

# M8 and M9 carry no resistance in the platform, which stops the drop analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
