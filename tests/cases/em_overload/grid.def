# Two supply nets with one rail, strap and via stack each, for the current density check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_overload ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
VIAS 5 ;
    - via1_2_14000_440_1_34_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 34  ;
    - via2_3_14000_440_1_34_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 34  ;
    - via3_4_14000_440_1_34_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 34  ;
    - via4_5_14000_440_1_34_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 34  ;
    - via5_6_14000_440_1_16_840_840 + VIARULE viaTop1Array + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 490 420  + ROWCOL 1 16  ;
END VIAS
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 12000 ) ( 60000 12000 )
      NEW TopMetal1 14000 + SHAPE STRIPE ( 15000 0 ) ( 15000 20000 )
      NEW Metal5 620 + SHAPE DRCFILL ( 8090 12000 ) ( 21910 12000 )
      NEW Metal5 0 + SHAPE STRIPE ( 15000 12000 ) via5_6_14000_440_1_16_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 15000 12000 ) via4_5_14000_440_1_34_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 15000 12000 ) via3_4_14000_440_1_34_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 15000 12000 ) via2_3_14000_440_1_34_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 15000 12000 ) via1_2_14000_440_1_34_410_410 ;
    - VSS + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 4000 ) ( 60000 4000 )
      NEW TopMetal1 14000 + SHAPE STRIPE ( 45000 0 ) ( 45000 20000 )
      NEW Metal5 620 + SHAPE DRCFILL ( 38090 4000 ) ( 51910 4000 )
      NEW Metal5 0 + SHAPE STRIPE ( 45000 4000 ) via5_6_14000_440_1_16_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 45000 4000 ) via4_5_14000_440_1_34_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 45000 4000 ) via3_4_14000_440_1_34_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 45000 4000 ) via2_3_14000_440_1_34_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 45000 4000 ) via1_2_14000_440_1_34_410_410 ;
END SPECIALNETS
END DESIGN
