# ------------------------------------------------------------------
# ok.def
# Two spare islands beside a few cells, no fault
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN islands ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64800 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1160 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 1160 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 1160 BY 1 STEP 54 0 ;
COMPONENTS 34 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 5400 1620 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 5022 1080 ) N ;
    - u_clkbuf BUFx4_ASAP7_75t_R + PLACED ( 30024 2160 ) N ;
    - u_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 30024 2430 ) FS ;
    - u_out BUFx2_ASAP7_75t_R + PLACED ( 59940 1080 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 14040 1080 ) N ;
    - spare_0_inv0 INVx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 14202 1080 ) N ;
    - spare_0_inv1 INVx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 14418 1080 ) N ;
    - spare_0_buf0 BUFx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 14634 1080 ) N ;
    - spare_0_buf1 BUFx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 14904 1080 ) N ;
    - spare_0_nand0 NAND2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 15174 1080 ) N ;
    - spare_0_nand1 NAND2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 14040 1350 ) FS ;
    - spare_0_nor0 NOR2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 14364 1350 ) FS ;
    - spare_0_nor1 NOR2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 14688 1350 ) FS ;
    - spare_0_aoi AOI21x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 15012 1350 ) FS ;
    - spare_0_oai OAI21x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 15444 1350 ) FS ;
    - spare_0_xor XOR2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 14040 1620 ) N ;
    - spare_0_flop0 SDFHx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 14688 1620 ) N ;
    - spare_0_flop1 SDFHx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 14040 1890 ) FS ;
    - spare_1_tie TIELOx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 44064 1080 ) N ;
    - spare_1_inv0 INVx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 44226 1080 ) N ;
    - spare_1_inv1 INVx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 44442 1080 ) N ;
    - spare_1_buf0 BUFx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 44658 1080 ) N ;
    - spare_1_buf1 BUFx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 44928 1080 ) N ;
    - spare_1_nand0 NAND2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 45198 1080 ) N ;
    - spare_1_nand1 NAND2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 44064 1350 ) FS ;
    - spare_1_nor0 NOR2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 44388 1350 ) FS ;
    - spare_1_nor1 NOR2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 44712 1350 ) FS ;
    - spare_1_aoi AOI21x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 45036 1350 ) FS ;
    - spare_1_oai OAI21x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 45468 1350 ) FS ;
    - spare_1_xor XOR2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 44064 1620 ) N ;
    - spare_1_flop0 SDFHx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 44712 1620 ) N ;
    - spare_1_flop1 SDFHx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 44064 1890 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30240 12 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 1728 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 64788 1728 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 8 ;
    - a ( PIN a ) ( u_inv A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_clkbuf A ) + USE CLOCK ;
    - clk_leaf ( u_clkbuf Y ) ( u_reg CLK ) + USE CLOCK ;
    - n_d ( u_inv Y ) ( u_reg D ) + USE SIGNAL ;
    - n_q ( u_reg QN ) ( u_out A ) + USE SIGNAL ;
    - spare_0_lo ( spare_0_tie L ) ( spare_0_inv0 A ) ( spare_0_inv1 A ) ( spare_0_buf0 A ) ( spare_0_buf1 A )
      ( spare_0_nand0 A ) ( spare_0_nand0 B ) ( spare_0_nand1 A ) ( spare_0_nand1 B ) ( spare_0_nor0 A ) ( spare_0_nor0 B )
      ( spare_0_nor1 A ) ( spare_0_nor1 B ) ( spare_0_aoi A1 ) ( spare_0_aoi A2 ) ( spare_0_aoi B ) ( spare_0_oai A1 )
      ( spare_0_oai A2 ) ( spare_0_oai B ) ( spare_0_xor A ) ( spare_0_xor B ) ( spare_0_flop0 CLK ) ( spare_0_flop0 D )
      ( spare_0_flop0 SE ) ( spare_0_flop0 SI ) ( spare_0_flop1 CLK ) ( spare_0_flop1 D ) ( spare_0_flop1 SE )
      ( spare_0_flop1 SI ) + USE SIGNAL ;
    - spare_1_lo ( spare_1_tie L ) ( spare_1_inv0 A ) ( spare_1_inv1 A ) ( spare_1_buf0 A ) ( spare_1_buf1 A )
      ( spare_1_nand0 A ) ( spare_1_nand0 B ) ( spare_1_nand1 A ) ( spare_1_nand1 B ) ( spare_1_nor0 A ) ( spare_1_nor0 B )
      ( spare_1_nor1 A ) ( spare_1_nor1 B ) ( spare_1_aoi A1 ) ( spare_1_aoi A2 ) ( spare_1_aoi B ) ( spare_1_oai A1 )
      ( spare_1_oai A2 ) ( spare_1_oai B ) ( spare_1_xor A ) ( spare_1_xor B ) ( spare_1_flop0 CLK ) ( spare_1_flop0 D )
      ( spare_1_flop0 SE ) ( spare_1_flop0 SI ) ( spare_1_flop1 CLK ) ( spare_1_flop1 D ) ( spare_1_flop1 SE )
      ( spare_1_flop1 SI ) + USE SIGNAL ;
    - y ( u_out Y ) ( PIN y ) + USE SIGNAL ;
END NETS
END DESIGN
