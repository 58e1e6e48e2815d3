VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_density_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 40000 ) ;
VIAS 1 ;
    - via1_case + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 2  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 50000 10000 )
      NEW Metal2 2000 + SHAPE STRIPE ( 20000 0 ) ( 20000 40000 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 10000 ) via1_case
      ;
END SPECIALNETS
END DESIGN
