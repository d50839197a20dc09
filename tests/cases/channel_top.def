VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ingress_packer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2550 BY 170 STEP 54 270 ;
COMPONENTS 6 ;
    - u_clock_root.u_cluster_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 2160 35100 ) N ;
    - u_port0 port_deskew + FIXED ( 20000 1080 ) N ;
    - u_port1 port_deskew + FIXED ( 48360 1080 ) N ;
    - u_port2 port_deskew + FIXED ( 76720 1080 ) N ;
    - u_port3 port_deskew + FIXED ( 105080 1080 ) N ;
    - u_output_fifo.gen_slice_0.u_slice.u_ram fakeregfile_64x64 + FIXED ( 60000 20000 ) N ;
END COMPONENTS
END DESIGN
