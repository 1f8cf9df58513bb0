VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
VIAS 1 ;
    - via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
END VIAS
SPECIALNETS 3 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 18900 ) ( 90000 18900 )
      NEW Metal2 2200 + SHAPE STRIPE ( 50000 10000 ) ( 50000 30000 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 18900 ) via1_2_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 80000 18900 ) via1_2_2200_440_1_5_410_410 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 22680 ) ( 90000 22680 )
      NEW Metal2 2200 + SHAPE STRIPE ( 60000 10000 ) ( 60000 30000 )
      NEW Metal1 0 + SHAPE STRIPE ( 60000 22680 ) via1_2_2200_440_1_5_410_410 ;
    - VDDA ( * VDDA ) + USE POWER ;
END SPECIALNETS
END DESIGN
