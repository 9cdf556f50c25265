# Feed point case: four VDD and four VSS straps on M9
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 96000 60000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 10000 2000 ) ( 10000 58000 )
      NEW M9 1600 + SHAPE STRIPE ( 31600 2000 ) ( 31600 58000 )
      NEW M9 1600 + SHAPE STRIPE ( 53200 2000 ) ( 53200 58000 )
      NEW M9 1600 + SHAPE STRIPE ( 74800 2000 ) ( 74800 58000 )
      NEW M8 1600 + SHAPE STRIPE ( 2000 20000 ) ( 94000 20000 )
      NEW M8 0 + SHAPE STRIPE ( 31600 20000 ) VIA89_1600_1600 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 8000 2000 ) ( 8000 58000 )
      NEW M9 1600 + SHAPE STRIPE ( 29600 2000 ) ( 29600 58000 )
      NEW M9 1600 + SHAPE STRIPE ( 51200 2000 ) ( 51200 58000 )
      NEW M9 1600 + SHAPE STRIPE ( 72800 2000 ) ( 72800 58000 ) ;
END SPECIALNETS
END DESIGN
