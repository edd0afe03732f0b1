VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_floorplan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50004 45360 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 926 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 926 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 926 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 926 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 FS DO 926 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_ram fakeram7_256x32 + FIXED ( 2000 3000 ) W ;
- f1 SDFHx1_ASAP7_75t_R + PLACED ( 20034 0 ) FS ;
- f2 SDFHx1_ASAP7_75t_R + PLACED ( 22032 0 ) FS ;
- f3 SDFHx1_ASAP7_75t_SL + PLACED ( 24030 0 ) FS ;
- f4 DFFHQNx1_ASAP7_75t_R + PLACED ( 20034 270 ) N ;
- intruder BUFx2_ASAP7_75t_R + PLACED ( 20034 11880 ) FS ;
END COMPONENTS
PINS 8 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + FIXED ( 25020 45360 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 26028 0 ) N ;
- scan_out[0] + NET n2 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 27036 0 ) N ;
- scan_out[1] + NET n3 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 28044 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 29052 0 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 30060 0 ) N ;
- probe + NET n4 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M8 ( -20 0 ) ( 20 80 ) + FIXED ( 31036 0 ) N ;
- d + NET d + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 32076 0 ) N ;
END PINS
NETS 9 ;
- scan_in[0] ( PIN scan_in[0] ) ( f1 SI ) ;
- n1 ( f1 QN ) ( f2 SI ) ;
- n2 ( f2 QN ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( f3 SI ) ;
- n3 ( f3 QN ) ( PIN scan_out[1] ) ( intruder A ) ;
- n4 ( f4 QN ) ( PIN probe ) ;
- scan_en ( PIN scan_en ) ( f1 SE ) ( f2 SE ) ( f3 SE ) ;
- clk ( PIN clk ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( f4 CLK ) ;
- d ( PIN d ) ( f1 D ) ( f2 D ) ( f3 D ) ( f4 D ) ;
END NETS
END DESIGN
