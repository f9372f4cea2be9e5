# The page 0 column sits 7 um further west, leaving an 18 um channel.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fse_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 152928 183330 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 2812 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 182520 FS DO 2812 BY 1 STEP 54 0 ;
COMPONENTS 22 ;
    - u_mem_w0_p0.u_macro fakeram_256x128 + FIXED ( 45488 576 ) FS ;
    - u_mem_w0_p1.u_macro fakeram_256x128 + FIXED ( 80208 576 ) FS ;
    - u_mem_w0_p2.u_macro fakeram_256x128 + FIXED ( 107952 576 ) FS ;
    - u_mem_w0_p3.u_macro fakeram_256x128 + FIXED ( 135696 576 ) FS ;
    - u_mem_w1_p0.u_macro fakeram_256x128 + FIXED ( 45488 96576 ) N ;
    - u_mem_w1_p1.u_macro fakeram_256x128 + FIXED ( 80208 96576 ) N ;
    - u_mem_w1_p2.u_macro fakeram_256x128 + FIXED ( 107952 96576 ) N ;
    - u_mem_w1_p3.u_macro fakeram_256x128 + FIXED ( 135696 96576 ) N ;
    - u_mem_sb.u_macro fakeram7_64x28 + FIXED ( 14496 92544 ) N ;
    - logic_stand_in fakeram7_256x256 + FIXED ( 3024 2160 ) FS ;
    - chain0_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 37800 120000 ) N ;
    - chain0_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 37800 122160 ) N ;
    - chain0_lockup DLLx1_ASAP7_75t_L + PLACED ( 37800 175000 ) N ;
    - chain1_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 38880 120000 ) N ;
    - chain1_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 38880 122160 ) N ;
    - chain1_lockup DLLx1_ASAP7_75t_L + PLACED ( 38880 175000 ) N ;
    - chain2_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 39960 120000 ) N ;
    - chain2_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 39960 122160 ) N ;
    - chain2_lockup DLLx1_ASAP7_75t_L + PLACED ( 39960 175000 ) N ;
    - chain3_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 41040 120000 ) N ;
    - chain3_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 41040 122160 ) N ;
    - chain3_lockup DLLx1_ASAP7_75t_L + PLACED ( 41040 175000 ) N ;
END COMPONENTS
PINS 14 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 20004 183230 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 22404 183230 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 20484 183230 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 22884 183230 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 20964 183230 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 23364 183230 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 21444 183230 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 23844 183230 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 25004 183230 ) N ;
    - core_cmd_valid + NET core_cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 5004 183230 ) N ;
    - beat_valid + NET beat_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 90012 ) N ;
    - req_valid + NET req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 100044 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 20004 100 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 18804 100 ) N ;
END PINS
NETS 16 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop0 SI ) + USE SIGNAL ;
    - chain0_net0 ( chain0_flop0 QN ) ( chain0_flop1 SI ) + USE SIGNAL ;
    - chain0_net1 ( chain0_flop1 QN ) ( chain0_lockup D ) + USE SIGNAL ;
    - scan_out[0] ( chain0_lockup Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop0 SI ) + USE SIGNAL ;
    - chain1_net0 ( chain1_flop0 QN ) ( chain1_flop1 SI ) + USE SIGNAL ;
    - chain1_net1 ( chain1_flop1 QN ) ( chain1_lockup D ) + USE SIGNAL ;
    - scan_out[1] ( chain1_lockup Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop0 SI ) + USE SIGNAL ;
    - chain2_net0 ( chain2_flop0 QN ) ( chain2_flop1 SI ) + USE SIGNAL ;
    - chain2_net1 ( chain2_flop1 QN ) ( chain2_lockup D ) + USE SIGNAL ;
    - scan_out[2] ( chain2_lockup Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop0 SI ) + USE SIGNAL ;
    - chain3_net0 ( chain3_flop0 QN ) ( chain3_flop1 SI ) + USE SIGNAL ;
    - chain3_net1 ( chain3_flop1 QN ) ( chain3_lockup D ) + USE SIGNAL ;
    - scan_out[3] ( chain3_lockup Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
