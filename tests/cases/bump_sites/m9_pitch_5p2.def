# Bad case: the L and M8 straps of l_outline.def, but M9 straps on a
# 5.2 um pitch (VDD at 2.68 + 5.2 k, VSS at 5.28 + 5.2 k um), so that the
# second column of each rail's sites, 50 um east of the first, misses its
# rail. scripts/bump_sites.py must fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bump_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 100000 ) ( 60000 100000 ) ( 60000 50000 ) ( 100000 50000 ) ( 100000 0 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 1400 + SHAPE STRIPE ( 13080 1000 ) ( 13080 99000 )
      NEW M9 1400 + SHAPE STRIPE ( 18280 1000 ) ( 18280 99000 )
      NEW M9 1400 + SHAPE STRIPE ( 65080 1000 ) ( 65080 49000 )
      NEW M9 1400 + SHAPE STRIPE ( 70280 1000 ) ( 70280 49000 )
      NEW M8 1400 + SHAPE STRIPE ( 1000 12680 ) ( 99000 12680 )
      NEW M8 1400 + SHAPE STRIPE ( 1000 17680 ) ( 99000 17680 )
      NEW M8 1400 + SHAPE STRIPE ( 1000 62680 ) ( 59000 62680 )
      NEW M8 1400 + SHAPE STRIPE ( 1000 67680 ) ( 59000 67680 )
      NEW M8 0 + SHAPE STRIPE ( 13080 12680 ) via8_9_1400_1400_12_12_114_114
    ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 1400 + SHAPE STRIPE ( 26080 1000 ) ( 26080 99000 )
      NEW M9 1400 + SHAPE STRIPE ( 31280 1000 ) ( 31280 99000 )
      NEW M9 1400 + SHAPE STRIPE ( 67680 1000 ) ( 67680 49000 )
      NEW M9 1400 + SHAPE STRIPE ( 80080 1000 ) ( 80080 49000 )
      NEW M9 1400 + SHAPE STRIPE ( 85280 1000 ) ( 85280 49000 )
      NEW M8 1400 + SHAPE STRIPE ( 1000 25180 ) ( 99000 25180 )
      NEW M8 1400 + SHAPE STRIPE ( 1000 30180 ) ( 99000 30180 )
      NEW M8 1400 + SHAPE STRIPE ( 1000 75180 ) ( 59000 75180 )
      NEW M8 1400 + SHAPE STRIPE ( 1000 80180 ) ( 59000 80180 )
      NEW M8 0 + SHAPE STRIPE ( 26080 25180 ) via8_9_1400_1400_12_12_114_114
    ;
END SPECIALNETS
END DESIGN
