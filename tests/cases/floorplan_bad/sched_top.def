# ----------------------------------------------------------------------------
# sched_top.def
# Top floorplan with a turned tile, a wide channel and an unmirrored SRAM
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sched_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 479520 239760 ) ;
ROW ROW_0 asap7sc7p5t 2160 100170 N DO 900 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_tile_0 sched_tile + FIRM ( 55296 152010 ) N ;
    - u_tile_4 sched_tile + FIRM ( 55296 2160 ) FS ;
    - u_tile_1 sched_tile + FIRM ( 149904 152010 ) N ;
    - u_tile_5 sched_tile + FIRM ( 149904 2160 ) N ;
    - u_tile_2 sched_tile + FIRM ( 248832 152010 ) N ;
    - u_tile_6 sched_tile + FIRM ( 248832 2160 ) FS ;
    - u_tile_3 sched_tile + FIRM ( 343440 152010 ) N ;
    - u_tile_7 sched_tile + FIRM ( 343440 2160 ) FS ;
    - class_sweep\[0\].u_sram.u_macro fakeram7_64x256 + FIRM ( 345168 97200 ) N ;
    - u_grant_egress.valid_q\[0\] SDFHx1_ASAP7_75t_L + FIRM ( 460000 100170 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -150 ) ( 16 150 ) + PLACED ( 239248 150 ) N ;
    - status_valid[0] + NET status_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -16 -150 ) ( 16 150 ) + PLACED ( 150 235740 ) N ;
    - grant_valid[0] + NET grant_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -16 -150 ) ( 16 150 ) + PLACED ( 479370 235740 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 7260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 12260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 17260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 22260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 107260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 112260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 117260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 122260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 207260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 212260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 217260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 222260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 307260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 312260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 317260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 322260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 407260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 412260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 417260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 422260 2160 ) ( * 237600 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 57260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 62260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 67260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 72260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 157260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 162260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 167260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 172260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 257260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 262260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 267260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 272260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 357260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 362260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 367260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 372260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 457260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 462260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 467260 2160 ) ( * 237600 )
      NEW M9 1600 + SHAPE STRIPE ( 472260 2160 ) ( * 237600 ) ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( u_grant_egress.valid_q\[0\] CLK ) + USE CLOCK ;
    - status_valid[0] ( PIN status_valid[0] ) ( u_grant_egress.valid_q\[0\] D ) + USE SIGNAL ;
    - grant_valid[0] ( PIN grant_valid[0] ) ( u_grant_egress.valid_q\[0\] QN ) + USE SIGNAL ;
END NETS
END DESIGN
