# ----------------------------------------------------------------------------
# vt_share_bad.def   Three cells, two of them SLVT
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lic_refine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 4 ;
    - inverter_0 INVx2_ASAP7_75t_SL + PLACED ( 10000 10000 ) N ;
    - inverter_1 INVx2_ASAP7_75t_SL + PLACED ( 10000 10270 ) FS ;
    - inverter_2 INVx2_ASAP7_75t_L + PLACED ( 10000 10540 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 10000 ) N ;
END COMPONENTS
END DESIGN
