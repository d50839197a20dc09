# Bad input for flow/check_floorplan.py: an outline far too large for its
# cells, macros turned away from the middle and out of their lanes' quarters,
# clk_core on the south edge, and one scan chain that mixes two clock domains.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_deskew ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 103248 77220 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1872 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 1080 75870 N DO 1872 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_fifo0.u_ram fakeregfile_128x64 + FIXED ( 2160 9720 ) N ;
    - u_fifo1.u_ram fakeregfile_128x64 + FIXED ( 48168 9720 ) S ;
    - u_fifo2.u_ram fakeregfile_128x64 + FIXED ( 60480 9720 ) S ;
    - u_fifo3.u_ram fakeregfile_128x64 + FIXED ( 80784 9720 ) FS ;
    - u_deskew.flag\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 50000 50000 ) N ;
    - u_deskew.flag\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 51080 50000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 51612 0 ) N ;
    - rx_clk_0 + NET rx_clk_0 + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 18012 0 ) N ;
    - scan_in_core + NET scan_in_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 0 60876 ) N ;
    - scan_out_core + NET scan_out_core + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 0 61068 ) N ;
END PINS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( u_deskew.flag\[0\] CLK ) ;
    - rx_clk_0 ( PIN rx_clk_0 ) ( u_deskew.flag\[1\] CLK ) ;
    - scan_in_core ( PIN scan_in_core ) ( u_deskew.flag\[0\] SI ) ;
    - chain_1 ( u_deskew.flag\[0\] QN ) ( u_deskew.flag\[1\] SI ) ;
    - scan_out_core ( PIN scan_out_core ) ( u_deskew.flag\[1\] QN ) ;
END NETS
END DESIGN
