# Partition of the flat layout writer's cases
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000 6000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 10 BY 1 STEP 54 0 ;
VIAS 2 ;
    - via_shared + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
    - via_power + VIARULE M6_M5 + CUTSIZE 24 288 + LAYERS M5 V5 M6 + CUTSPACING 34 34
      + ENCLOSURE 28 0 0 0 + ROWCOL 1 5 ;
END VIAS
COMPONENTS 2 ;
    - u_fifo tiny_memory + FIXED ( 1000 1000 ) N ;
    - u_crossbar.data\[0\] tiny_buffer + SOURCE DIST + PLACED ( 5000 540 ) FS ;
END COMPONENTS
PINS 1 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 3000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 1000 0 ) ( 1000 6000 )
      NEW M6 288 + SHAPE STRIPE ( 0 2000 ) ( 8000 * )
      NEW M6 0 + SHAPE STRIPE ( 1000 2000 ) via_power
      + RECT M4 ( 0 0 ) ( 100 100 ) ;
    - VSS ( * VSS ) + USE GROUND
      + FIXED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 8000 270 )
      NEW M2 0 ( 4000 270 ) via_shared ;
END SPECIALNETS
NETS 1 ;
    - data_in ( PIN data_in ) ( u_crossbar.data\[0\] D ) ;
END NETS
END DESIGN
