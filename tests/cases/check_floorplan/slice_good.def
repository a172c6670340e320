# --------------------------------------------------------------------------
# slice_good.def
# Slice floorplan fragment with every bank and port right
# --------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctt_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 88128 89640 ) ;
ROW ROW_1 asap7sc7p5t 540 44820 N DO 1612 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_tag_bank0.u_macro fakeregfile_128x64 + FIXED ( 6048 600 ) S + HALO 1080 540 1080 540 ;
    - u_tag_bank1.u_macro fakeregfile_128x64 + FIXED ( 23048 600 ) FS + HALO 1080 540 1080 540 ;
    - u_tag_bank2.u_macro fakeregfile_128x64 + FIXED ( 6048 55488 ) FN + HALO 1080 540 1080 540 ;
    - u_tag_bank3.u_macro fakeregfile_128x64 + FIXED ( 23048 55488 ) N + HALO 1080 540 1080 540 ;
    - u_context_bank0.u_macro fakeregfile_128x64 + FIXED ( 31408 600 ) S + HALO 1080 540 1080 540 ;
    - u_context_bank1.u_macro fakeregfile_128x64 + FIXED ( 48408 600 ) FS + HALO 1080 540 1080 540 ;
    - u_context_bank2.u_macro fakeregfile_128x64 + FIXED ( 31408 55488 ) FN + HALO 1080 540 1080 540 ;
    - u_context_bank3.u_macro fakeregfile_128x64 + FIXED ( 48408 55488 ) N + HALO 1080 540 1080 540 ;
    - g_segment_bank\[0\].u_segment_bank.u_macro fakeregfile_128x64 + FIXED ( 56768 600 ) S + HALO 1080 540 1080 540 ;
    - g_segment_bank\[1\].u_segment_bank.u_macro fakeregfile_128x64 + FIXED ( 73768 600 ) FS + HALO 1080 540 1080 540 ;
    - g_segment_bank\[2\].u_segment_bank.u_macro fakeregfile_128x64 + FIXED ( 56768 55488 ) FN + HALO 1080 540 1080 540 ;
    - g_segment_bank\[3\].u_segment_bank.u_macro fakeregfile_128x64 + FIXED ( 73768 55488 ) N + HALO 1080 540 1080 540 ;
END COMPONENTS
PINS 41 ;
    - net_in_valid + NET net_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20000 ) N ;
    - net_in_data[0] + NET net_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 23000 ) N ;
    - net_in_slot[0] + NET net_in_slot[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 26000 ) N ;
    - host_in_valid + NET host_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 29000 ) N ;
    - host_in_data[0] + NET host_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 32000 ) N ;
    - net_credit + NET net_credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 35000 ) N ;
    - host_credit + NET host_credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 38000 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 41000 ) N ;
    - rsp_host + NET rsp_host + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 44000 ) N ;
    - rsp_data[0] + NET rsp_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 47000 ) N ;
    - net_rsp_credit + NET net_rsp_credit + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 50000 ) N ;
    - host_rsp_credit + NET host_rsp_credit + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 53000 ) N ;
    - ring_in_data[0] + NET ring_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 56000 ) N ;
    - ring_in_frame + NET ring_in_frame + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 59000 ) N ;
    - ring_out_data[0] + NET ring_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 88086 20000 ) N ;
    - ring_out_frame + NET ring_out_frame + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 88086 23000 ) N ;
    - res_slot_valid + NET res_slot_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 88086 26000 ) N ;
    - res_slot[0] + NET res_slot[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 88086 29000 ) N ;
    - res_slot_state[0] + NET res_slot_state[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 88086 32000 ) N ;
    - res_abort_valid + NET res_abort_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 88086 35000 ) N ;
    - res_abort_data[0] + NET res_abort_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 88086 38000 ) N ;
    - res_arm_valid + NET res_arm_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 88086 41000 ) N ;
    - res_arm_release + NET res_arm_release + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 88086 42500 ) N ;
    - res_arm_context[0] + NET res_arm_context[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 88086 44000 ) N ;
    - res_arm_slot[0] + NET res_arm_slot[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 88086 47000 ) N ;
    - res_timeout_done + NET res_timeout_done + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 88086 50000 ) N ;
    - timeout_valid + NET timeout_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 88086 53000 ) N ;
    - timeout_context[0] + NET timeout_context[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 88086 56000 ) N ;
    - timeout_slot[0] + NET timeout_slot[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 88086 59000 ) N ;
    - arm_slot[0] + NET arm_slot[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 88086 62000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 44076 42 ) N ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 45076 42 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 46076 42 ) N ;
    - rst_ring_n + NET rst_ring_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 47076 42 ) N ;
    - rst_core_ring_n + NET rst_core_ring_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 48076 42 ) N ;
    - rst_ring_core_n + NET rst_ring_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 49076 42 ) N ;
    - slice_id[0] + NET slice_id[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50076 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 51076 42 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 52076 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 53076 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 54076 42 ) N ;
END PINS
END DESIGN
