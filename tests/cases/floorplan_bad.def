VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxe ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 102060 82080 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1850 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 80730 FS DO 1850 BY 1 STEP 54 0 ;

COMPONENTS 2 ;
- u_bank.u_data.u_macro fakeram7_64x256 + FIXED ( 30000 1080 ) W ;
- u_status_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 5022 1080 ) N ;
END COMPONENTS

PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 100020 81880 ) S ;
- st_valid + NET st_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 101960 40020 ) N ;
- st_ready + NET st_ready + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 100 41028 ) N ;
END PINS

NETS 3 ;
- clk ( PIN clk ) ( u_status_reg CLK ) ;
- st_valid ( PIN st_valid ) ( u_status_reg D ) ;
- st_ready ( PIN st_ready ) ( u_status_reg QN ) ;
END NETS

END DESIGN
