# Ahead of the fill

source [file join [file dirname [info script]] bands.tcl]
utl::info FLW 966 "[remove_band_blockages] placement blockages removed ahead of the fill."
