# A tile floorplan at 81% utilization, far from the 54% start
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xbar_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_reg0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- u_reg1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- u_reg2 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- u_buf BUFx2_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
END COMPONENTS
END DESIGN
