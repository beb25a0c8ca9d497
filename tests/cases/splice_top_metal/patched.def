# ==============================================================================
# patched.def    Spare buffer rewired, its nets without wires
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 15120 ) ;
COMPONENTS 4 ;
    - reg0 sg13g2_sdfrbpq_1 + PLACED ( 1920 3780 ) N ;
    - spare_1_1_BUF2_0 sg13g2_buf_2 + FIXED ( 24960 3780 ) N ;
    - spare_1_1_NAND2_0 sg13g2_nand2_1 + FIXED ( 29760 3780 ) N ;
    - spare_1_1_TIE_0 sg13g2_tielo + FIXED ( 34560 3780 ) N ;
END COMPONENTS
NETS 4 ;
    - eco_buf_out ( spare_1_1_NAND2_0 A ) ( spare_1_1_BUF2_0 X ) + USE SIGNAL ;
    - reg0_q ( reg0 Q ) ( spare_1_1_BUF2_0 A ) + USE SIGNAL ;
    - spare_1_1_TIE_0_net ( spare_1_1_TIE_0 L_LO ) ( spare_1_1_NAND2_0 B ) + USE SIGNAL ;
    - unchanged ( spare_1_1_NAND2_0 Y ) ( reg0 D ) + USE SIGNAL
      + ROUTED Metal3 ( 2400 9660 ) ( 34560 * )
      NEW Metal2 ( 2400 6300 ) ( * 9660 )
      NEW Metal2 ( 34560 6720 ) ( * 9660 )
      NEW Metal2 ( 2400 9660 ) Via2_YX
      NEW Metal2 ( 34560 9660 ) Via2_YX
      NEW Metal1 ( 2400 6300 ) Via1_YY
      NEW Metal1 ( 34560 6720 ) Via1_XY ;
END NETS
END DESIGN
