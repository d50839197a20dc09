VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_deskew ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 18360 30240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 289 BY 104 STEP 54 270 ;
COMPONENTS 15 ;
    - u_ram fakeregfile_64x64 + FIXED ( 1080 1080 ) N ;
    - stage_reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - stage_reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1350 ) FS ;
    - stage_reg_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1620 ) N ;
    - stage_reg_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1890 ) FS ;
    - stage_reg_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - stage_reg_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 2430 ) FS ;
    - stage_reg_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 2700 ) N ;
    - stage_reg_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 2970 ) FS ;
    - stage_reg_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 3240 ) N ;
    - stage_reg_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 3510 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 10260 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 10260 1350 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 11880 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 11880 1350 ) FS ;
END COMPONENTS
END DESIGN
