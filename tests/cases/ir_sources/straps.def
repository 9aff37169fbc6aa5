# Two M9 straps of each supply net, the DEF of the moved-point case
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 1800 + SHAPE STRIPE ( 20000 2000 ) ( 20000 58000 )
      NEW M9 1800 + SHAPE STRIPE ( 70000 2000 ) ( 70000 58000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 1800 + SHAPE STRIPE ( 30000 2000 ) ( 30000 58000 )
      NEW M9 1800 + SHAPE STRIPE ( 80000 2000 ) ( 80000 58000 ) ;
END SPECIALNETS
END DESIGN
