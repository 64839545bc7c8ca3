# ----------------------------------------------------------------------------
# floorplan_bad.def   Placement that breaks the floorplan targets
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lic_refine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 230000 180360 ) ;
COMPONENTS 14 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 220000 170000 ) N ;
    - u_ref_sram_w0_b0.u_ram fakeram_256x128 + FIXED ( 2160 2184 ) N ;
    - u_ref_sram_w0_b1.u_ram fakeram_256x128 + FIXED ( 36880 2184 ) S ;
    - u_ref_sram_w1_b0.u_ram fakeram_256x128 + FIXED ( 2160 94176 ) FN ;
    - u_ref_sram_w1_b1.u_ram fakeram_256x128 + FIXED ( 36880 94176 ) FN ;
    - u_cur_sram_0.u_ram fakeram_256x128 + FIXED ( 92920 94176 ) FN ;
    - u_cur_sram_1.u_ram fakeram_256x128 + PLACED ( 190000 94176 ) N ;
    - ff_0 SDFHx1_ASAP7_75t_L + PLACED ( 100000 20000 ) N ;
    - ff_1 SDFHx1_ASAP7_75t_L + PLACED ( 110000 20000 ) N ;
    - ff_2 SDFHx1_ASAP7_75t_L + PLACED ( 210000 165000 ) N ;
    - ctrl_0 NAND2x1_ASAP7_75t_L + PLACED ( 120000 20000 ) N ;
    - spare_r0c0_inv_0 INVx1_ASAP7_75t_L + PLACED ( 100000 40000 ) N ;
    - spare_r0c0_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 100500 40000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 20000 24 ) N ;
    - ref_valid + NET ref_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 229952 60000 ) W ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 229952 170000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 115000 24 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 116000 24 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 200000 150360 ) ( 230000 180360 ) ;
END BLOCKAGES
NETS 5 ;
    - clk ( PIN clk ) ( ff_0 CLK ) ( ff_1 CLK ) ( ff_2 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( ff_0 SI ) + USE SIGNAL ;
    - chain_0 ( ff_0 QN ) ( ff_1 SI ) ( ctrl_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( ff_1 QN ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) ( ctrl_0 Y ) + USE SIGNAL
      + ROUTED M8 ( 120000 20000 ) ( 229952 20000 )
      NEW M4 ( 205000 170000 ) ( 229952 170000 ) ;
END NETS
END DESIGN
