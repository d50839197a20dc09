# Ahead of the ECO's legalization: the bands around the partitions again

source [file join [file dirname [info script]] bands.tcl]
utl::info FLW 967 "[band_blockages] placement blockages over the bands for the ECO."
