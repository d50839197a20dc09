# Top with one partition, for the flat layout writer
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 10 BY 1 STEP 54 0 ;
TRACKS X 0 DO 250 STEP 80 LAYER M9 ;
VIAS 2 ;
    - via_shared + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
    - via_power + VIARULE M6_M5 + CUTSIZE 24 288 + LAYERS M5 V5 M6 + CUTSPACING 34 34
      + ENCLOSURE 19 0 0 0 + ROWCOL 1 2 ;
END VIAS
REGIONS 1 ;
    - clock_root ( 0 0 ) ( 2000 2000 ) ;
END REGIONS
COMPONENTS 3 ;
    - u_buffer tiny_buffer + SOURCE TIMING + PLACED ( 1000 1000 ) N + REGION clock_root ;
    - u_slice tiny_memory + FIXED ( 12000 2000 ) N ;
    - u_part tiny_part + FIXED ( 3000 2000 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -750 -5000 ) ( 750 5000 )
        + FIXED ( 5000 5000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 1500 + SHAPE STRIPE ( 5000 0 ) ( 5000 10000 )
      NEW M6 288 + SHAPE STRIPE ( 0 4000 ) ( 20000 4000 )
      NEW M6 0 + SHAPE STRIPE ( 5000 4000 ) via_shared ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 6000 ) ( 20000 6000 ) ;
END SPECIALNETS
NETS 1 ;
    - data_in ( PIN data_in ) ( u_part data_in ) ;
END NETS
END DESIGN
