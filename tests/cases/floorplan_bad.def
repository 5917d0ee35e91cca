VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txbf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 150000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 145570 FS DO 3600 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- u_staging_bank0/u_macro fakeram_256x128 + FIXED ( 20000 2160 ) N ;
- u_staging_bank1/u_macro fakeram_256x128 + FIXED ( 51000 2160 ) FS ;
- u_store/u_slice0_bank0/u_macro fakeram_256x128 + FIXED ( 68000 2160 ) S ;
- u_store/u_slice0_bank1/u_macro fakeram_256x128 + FIXED ( 99000 2160 ) FS ;
- u_store/u_slice1_bank0/u_macro fakeram_256x128 + FIXED ( 116000 2160 ) S ;
- u_store/u_slice1_bank1/u_macro fakeram_256x128 + FIXED ( 147000 2160 ) FS ;
- u_store/u_slice2_bank0/u_macro fakeram_256x128 + FIXED ( 164000 30000 ) S ;
- u_store/u_slice2_bank1/u_macro fakeram_256x128 + FIXED ( 181000 2160 ) FS ;
END COMPONENTS
PINS 4 ;
- tone_valid + NET tone_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 100000 ) N ;
- chain_valid + NET chain_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 100000 150000 ) S ;
- s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
  + LAYER M8 ( -20 0 ) ( 20 80 ) + PLACED ( 50000 150000 ) S ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M6 ( -500 0 ) ( 500 288 ) + PLACED ( 100000 0 ) N ;
END PINS
NETS 3 ;
- tone_valid ( PIN tone_valid ) ;
- chain_valid ( PIN chain_valid ) ;
- s_axi_awvalid ( PIN s_axi_awvalid ) ;
END NETS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
END DESIGN
