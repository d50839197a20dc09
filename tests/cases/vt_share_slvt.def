VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_deskew ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 60 STEP 54 270 ;
COMPONENTS 21 ;
    - u_ram fakeregfile_64x64 + FIXED ( 1080 1080 ) N ;
    - stage_reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - stage_reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1350 ) FS ;
    - stage_reg_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 1620 ) N ;
    - decode_0 NAND2x1_ASAP7_75t_SL + PLACED ( 12960 1080 ) N ;
    - decode_1 NAND2x1_ASAP7_75t_SL + PLACED ( 12960 1350 ) FS ;
    - decode_2 INVx1_ASAP7_75t_SL + PLACED ( 12960 1620 ) N ;
    - decode_3 INVx1_ASAP7_75t_SL + PLACED ( 12960 1890 ) FS ;
    - select_0 AO22x1_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 14040 1350 ) FS ;
    - tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 14040 1620 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 10260 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 10260 1350 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 15120 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 15120 1350 ) FS ;
    - FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 15120 1620 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 15120 1890 ) FS ;
    - FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 15120 2160 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 15120 2430 ) FS ;
    - DECAP_0 DECAPx4_ASAP7_75t_R + PLACED ( 15660 1080 ) N ;
    - DECAP_1 DECAPx4_ASAP7_75t_R + PLACED ( 15660 1350 ) FS ;
END COMPONENTS
END DESIGN
