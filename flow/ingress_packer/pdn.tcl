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
# needs the M6 tracks.
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# M7 runs over everything and picks up the partitions' M6 pins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# M8 and M9 mesh
# VDD and VSS pairs of 2 um straps, the layers' widest, every 10 um in both
# directions, with a pair centred on every bump row and column and VDD on
# the low side. Pairs on the bump lines alone fed the M7 straps only every
# 40 um, which left 12% of drop across the strip. A bump lands on the strap
# of its own rail next to its centre.
set mesh_pitch 10.0
set bump_first 20.0
set strap 2.0
set gap 1.0
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set first_strap [expr {$bump_first - ($strap + $gap) / 2}]
add_pdn_stripe -grid top -layer M8 -width $strap -spacing $gap -pitch $mesh_pitch \
  -offset [expr {fmod($first_strap - $core_y, $mesh_pitch)}] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $strap -spacing $gap -pitch $mesh_pitch \
  -offset [expr {fmod($first_strap - $core_x, $mesh_pitch)}] -starts_with POWER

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
# Their VDD and VSS are M4 bars across the whole macro, which only the
# strip's M5 straps that happened to cross a slice reached. Each slice now
# gets its own M5 straps at a 1.2 um pitch up to the M6 straps that pass over
# it, as the lane FIFOs in the partition do. The outer pairs stay 0.25 um or
# more inside the pin edge.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid slices -layer M5 -width 0.12 -spacing 0.072 -pitch 1.2 -offset 0.6
add_pdn_connect -grid slices -layers {M4 M5}
add_pdn_connect -grid slices -layers {M5 M6}

# M8 and M9 carry no resistance in the platform, which stops the drop analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
