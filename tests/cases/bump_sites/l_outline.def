# Good case: an L of 100 x 100 um less a north-east notch of 40 x 50 um,
# each rail's straps on the 5 um mesh at the site columns and rows.
# scripts/bump_sites.py passes and writes l_outline.power.toml.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bump_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 100000 ) ( 60000 100000 ) ( 60000 50000 ) ( 100000 50000 ) ( 100000 0 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 1400 + SHAPE STRIPE ( 12680 1000 ) ( 12680 99000 )
      NEW M9 1400 + SHAPE STRIPE ( 17680 1000 ) ( 17680 99000 )
      NEW M9 1400 + SHAPE STRIPE ( 62680 1000 ) ( 62680 49000 )
      NEW M9 1400 + SHAPE STRIPE ( 67680 1000 ) ( 67680 49000 )
      NEW M8 1400 + SHAPE STRIPE ( 1000 12680 ) ( 99000 12680 )
      NEW M8 1400 + SHAPE STRIPE ( 1000 17680 ) ( 99000 17680 )
      NEW M8 1400 + SHAPE STRIPE ( 1000 62680 ) ( 59000 62680 )
      NEW M8 1400 + SHAPE STRIPE ( 1000 67680 ) ( 59000 67680 )
      NEW M8 0 + SHAPE STRIPE ( 12680 12680 ) via8_9_1400_1400_12_12_114_114
    ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 1400 + SHAPE STRIPE ( 25180 1000 ) ( 25180 99000 )
      NEW M9 1400 + SHAPE STRIPE ( 30180 1000 ) ( 30180 99000 )
      NEW M9 1400 + SHAPE STRIPE ( 75180 1000 ) ( 75180 49000 )
      NEW M9 1400 + SHAPE STRIPE ( 80180 1000 ) ( 80180 49000 )
      NEW M8 1400 + SHAPE STRIPE ( 1000 25180 ) ( 99000 25180 )
      NEW M8 1400 + SHAPE STRIPE ( 1000 30180 ) ( 99000 30180 )
      NEW M8 1400 + SHAPE STRIPE ( 1000 75180 ) ( 59000 75180 )
      NEW M8 1400 + SHAPE STRIPE ( 1000 80180 ) ( 59000 80180 )
      NEW M8 0 + SHAPE STRIPE ( 25180 25180 ) via8_9_1400_1400_12_12_114_114
    ;
END SPECIALNETS
END DESIGN
