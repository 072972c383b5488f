VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN alwar_ssq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2373120 1704780 ) ;

ROW ROW_0 CoreSite 4800 7560 N DO 4924 BY 1 STEP 480 0 ;
ROW ROW_446 CoreSite 4800 1693440 FS DO 4924 BY 1 STEP 480 0 ;

COMPONENTS 1 ;
    - u_ib0.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 4800 1000000 ) E ;
END COMPONENTS

PINS 3 ;
    - s_ahb_hsel + NET s_ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 0 ) ( 130 520 )
        + PLACED ( 600000 0 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -150 ) ( 520 150 )
        + PLACED ( 0 300000 ) N ;
    - m_axi_arvalid + NET m_axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 0 ) ( 130 520 )
        + PLACED ( 900000 0 ) N ;
END PINS

NETS 3 ;
    - s_ahb_hsel ( PIN s_ahb_hsel ) + USE SIGNAL ;
    - irq ( PIN irq ) + USE SIGNAL ;
    - m_axi_arvalid ( PIN m_axi_arvalid ) + USE SIGNAL ;
END NETS

END DESIGN
