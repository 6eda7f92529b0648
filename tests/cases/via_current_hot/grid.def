VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN strap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
VIAS 1 ;
    - via5_6_1600_1600_1_1_1600_1600 + VIARULE M4M5_PR + CUTSIZE 800 800  + LAYERS met4 via4 met5  + CUTSPACING 800 800  + ENCLOSURE 400 190 310 400  ;
END VIAS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + FIXED ( 10920 30000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED met5 1600 + SHAPE STRIPE ( 10120 30000 ) ( 109880 30000 )
      NEW met4 1600 + SHAPE STRIPE ( 40000 10880 ) ( 40000 49120 )
      NEW met4 0 + SHAPE STRIPE ( 40000 30000 ) via5_6_1600_1600_1_1_1600_1600 ;
END SPECIALNETS
END DESIGN
