# ==============================================================================
# routed.def    Scratch layout, one net run on TopMetal1
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 15120 ) ;
NETS 3 ;
    - eco_buf_out ( spare_1_1_NAND2_0 A ) ( spare_1_1_BUF2_0 X ) + USE SIGNAL
      + ROUTED Metal3 ( 27360 5460 ) ( 30240 * )
      NEW Metal2 ( 27360 5460 ) ( * 6300 )
      NEW Metal2 ( 30240 5460 ) ( * 6720 )
      NEW Metal2 ( 27360 5460 ) Via2_YX
      NEW Metal2 ( 30240 5460 ) Via2_YX
      NEW Metal1 ( 27360 6300 ) Via1_YY
      NEW Metal1 ( 30240 6720 ) Via1_XY ;
    - reg0_q ( reg0 Q ) ( spare_1_1_BUF2_0 A ) + USE SIGNAL
      + ROUTED Metal3 ( 12480 4620 ) ( 25440 * )
      NEW TopMetal1 ( 18960 4620 ) ( * 9660 )
      NEW Metal2 ( 12480 4620 ) ( * 5880 )
      NEW Metal2 ( 25440 4620 ) ( * 6300 )
      NEW Metal2 ( 12480 4620 ) Via2_YX
      NEW Metal2 ( 25440 4620 ) Via2_YX
      NEW Metal1 ( 12480 5880 ) Via1_XY
      NEW Metal1 ( 25440 6300 ) Via1_YY ;
    - spare_1_1_TIE_0_net ( spare_1_1_TIE_0 L_LO ) ( spare_1_1_NAND2_0 B ) + USE SIGNAL
      + ROUTED Metal3 ( 30720 7980 ) ( 34080 * )
      NEW Metal2 ( 30720 6300 ) ( * 7980 )
      NEW Metal2 ( 34080 6720 ) ( * 7980 )
      NEW Metal2 ( 30720 7980 ) Via2_YX
      NEW Metal2 ( 34080 7980 ) Via2_YX
      NEW Metal1 ( 30720 6300 ) Via1_YY
      NEW Metal1 ( 34080 6720 ) Via1_XY ;
END NETS
END DESIGN
