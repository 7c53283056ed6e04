# Partition case that meets every floorplan and scan target
# Written by tests/cases/make_floorplan_cases.py

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lcs_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 86400 57600 ) ;
ROW ROW_0 asap7sc7p5t 0 48600 N DO 1600 BY 1 STEP 54 0 ;
COMPONENTS 36 ;
    - bank_a fakeram_256x64 + FIXED ( 0 4000 ) FN ;
    - bank_b fakeram_256x64 + FIXED ( 22720 4000 ) N ;
    - bank_c fakeram_256x64 + FIXED ( 43000 4000 ) FN ;
    - bank_d fakeram_256x64 + FIXED ( 65720 4000 ) N ;
    - chain0_flop SDFHx1_ASAP7_75t_R + PLACED ( 10000 50220 ) N ;
    - chain1_flop SDFHx1_ASAP7_75t_R + PLACED ( 20800 50220 ) N ;
    - chain2_flop SDFHx1_ASAP7_75t_R + PLACED ( 31600 50220 ) N ;
    - chain3_flop SDFHx1_ASAP7_75t_R + PLACED ( 42400 50220 ) N ;
    - chain4_flop SDFHx1_ASAP7_75t_R + PLACED ( 53200 50220 ) N ;
    - chain5_flop SDFHx1_ASAP7_75t_R + PLACED ( 64000 50220 ) N ;
    - scan_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 8100 50220 ) N ;
    - clock_gate_1 ICGx1_ASAP7_75t_R + PLACED ( 20000 50490 ) FS ;
    - spare_00_inv_0 INVx1_ASAP7_75t_R + FIXED ( 15000 48600 ) N ;
    - spare_00_inv_1 INVx1_ASAP7_75t_R + FIXED ( 15162 48600 ) N ;
    - spare_00_buf_0 BUFx2_ASAP7_75t_R + FIXED ( 15324 48600 ) N ;
    - spare_00_buf_1 BUFx4_ASAP7_75t_R + FIXED ( 15594 48600 ) N ;
    - spare_00_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 15972 48600 ) N ;
    - spare_00_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 16296 48600 ) N ;
    - spare_00_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 16620 48600 ) N ;
    - spare_00_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 17052 48600 ) N ;
    - spare_00_xor2 XOR2x2_ASAP7_75t_R + FIXED ( 17484 48600 ) N ;
    - spare_00_flop SDFHx1_ASAP7_75t_R + FIXED ( 18078 48600 ) N ;
    - spare_00_icg ICGx1_ASAP7_75t_R + FIXED ( 19428 48600 ) N ;
    - spare_00_tie TIELOx1_ASAP7_75t_R + FIXED ( 20400 48600 ) N ;
    - spare_01_inv_0 INVx1_ASAP7_75t_R + FIXED ( 60000 48600 ) N ;
    - spare_01_inv_1 INVx1_ASAP7_75t_R + FIXED ( 60162 48600 ) N ;
    - spare_01_buf_0 BUFx2_ASAP7_75t_R + FIXED ( 60324 48600 ) N ;
    - spare_01_buf_1 BUFx4_ASAP7_75t_R + FIXED ( 60594 48600 ) N ;
    - spare_01_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 60972 48600 ) N ;
    - spare_01_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 61296 48600 ) N ;
    - spare_01_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 61620 48600 ) N ;
    - spare_01_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 62052 48600 ) N ;
    - spare_01_xor2 XOR2x2_ASAP7_75t_R + FIXED ( 62484 48600 ) N ;
    - spare_01_flop SDFHx1_ASAP7_75t_R + FIXED ( 63078 48600 ) N ;
    - spare_01_icg ICGx1_ASAP7_75t_R + FIXED ( 64428 48600 ) N ;
    - spare_01_tie TIELOx1_ASAP7_75t_R + FIXED ( 65400 48600 ) N ;
END COMPONENTS
PINS 16 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -144 -16 ) ( 144 16 )
        + FIXED ( 1000 28800 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -144 -16 ) ( 144 16 )
        + FIXED ( 3000 28800 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86358 56500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86358 55900 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86358 55300 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86358 54700 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86358 54100 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86358 53500 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86358 52900 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86358 52300 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86358 51700 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86358 51100 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86358 50500 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86358 49900 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86358 49300 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 86358 48700 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1000 0 ) ( 1000 57600 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 3000 0 ) ( 3000 57600 ) ;
END SPECIALNETS
NETS 18 ;
    - core_clk ( PIN core_clk ) ( clock_gate_1 CLK ) ( chain0_flop CLK ) ( chain2_flop CLK ) ( chain3_flop CLK ) ( chain4_flop CLK ) ( chain5_flop CLK ) ( spare_00_flop CLK ) ( spare_01_flop CLK ) ( spare_00_icg CLK ) ( spare_01_icg CLK ) + USE CLOCK ;
    - gated_clock_1 ( clock_gate_1 GCLK ) ( chain1_flop CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( clock_gate_1 SE ) ( chain0_flop SE ) ( chain1_flop SE ) ( chain2_flop SE ) ( chain3_flop SE ) ( chain4_flop SE ) ( chain5_flop SE ) ( spare_00_flop SE ) ( spare_01_flop SE ) ( spare_00_icg SE ) ( spare_01_icg SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_buffer_0 A ) + USE SIGNAL ;
    - scan_net_0 ( scan_buffer_0 Y ) ( chain0_flop SI ) + USE SIGNAL ;
    - chain0_spare_link ( chain0_flop QN ) ( spare_00_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_00_flop QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop SI ) + USE SIGNAL ;
    - chain1_spare_link ( chain1_flop QN ) ( spare_01_flop SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( spare_01_flop QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain2_flop QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain3_flop QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_flop SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( chain4_flop QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_flop SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( chain5_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
