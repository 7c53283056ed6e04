# Top case with csr_req on the west edge
# Written by tests/cases/make_floorplan_cases.py

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lcs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 380000 190000 ) ;
ROW ROW_0 asap7sc7p5t 270000 95580 N DO 1481 BY 1 STEP 54 0 ;
COMPONENTS 56 ;
    - u_part0 lcs_part + FIXED ( 0 0 ) N ;
    - u_part1 lcs_part + FIXED ( 130000 0 ) N ;
    - u_part2 lcs_part + FIXED ( 0 100000 ) FS ;
    - u_part3 lcs_part + FIXED ( 130000 100000 ) FS ;
    - u_matrix_store.g_ram\[0\].u_ram.u_mem fakeram7_256x256 + FIXED ( 263500 0 ) FN ;
    - u_matrix_store.g_ram\[1\].u_ram.u_mem fakeram7_256x256 + FIXED ( 346750 0 ) N ;
    - u_matrix_store.g_ram\[2\].u_ram.u_mem fakeram7_256x256 + FIXED ( 263500 106000 ) S ;
    - u_matrix_store.g_ram\[3\].u_ram.u_mem fakeram7_256x256 + FIXED ( 346750 106000 ) FS ;
    - u_delay_line.u_mem fakeram7_256x32 + FIXED ( 317570 40000 ) N ;
    - chain24_flop SDFHx1_ASAP7_75t_R + PLACED ( 300000 95040 ) N ;
    - chain25_flop SDFHx1_ASAP7_75t_R + PLACED ( 302700 95040 ) N ;
    - chain26_first SDFHx1_ASAP7_75t_R + PLACED ( 305400 95040 ) N ;
    - chain26_second SDFHx1_ASAP7_75t_R + PLACED ( 308100 95040 ) N ;
    - chain27_flop SDFHx1_ASAP7_75t_R + PLACED ( 310800 95040 ) N ;
    - chain28_flop SDFHx1_ASAP7_75t_R + PLACED ( 313500 95040 ) N ;
    - chain29_flop SDFHx1_ASAP7_75t_R + PLACED ( 316200 95040 ) N ;
    - spare_00_inv_0 INVx1_ASAP7_75t_R + FIXED ( 277100 95580 ) N ;
    - spare_00_inv_1 INVx1_ASAP7_75t_R + FIXED ( 277262 95580 ) N ;
    - spare_00_buf_0 BUFx2_ASAP7_75t_R + FIXED ( 277424 95580 ) N ;
    - spare_00_buf_1 BUFx4_ASAP7_75t_R + FIXED ( 277694 95580 ) N ;
    - spare_00_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 278072 95580 ) N ;
    - spare_00_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 278396 95580 ) N ;
    - spare_00_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 278720 95580 ) N ;
    - spare_00_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 279152 95580 ) N ;
    - spare_00_xor2 XOR2x2_ASAP7_75t_R + FIXED ( 279584 95580 ) N ;
    - spare_00_flop SDFHx1_ASAP7_75t_R + FIXED ( 280178 95580 ) N ;
    - spare_00_icg ICGx1_ASAP7_75t_R + FIXED ( 281528 95580 ) N ;
    - spare_00_tie TIELOx1_ASAP7_75t_R + FIXED ( 282500 95580 ) N ;
    - spare_01_inv_0 INVx1_ASAP7_75t_R + FIXED ( 307100 95580 ) N ;
    - spare_01_inv_1 INVx1_ASAP7_75t_R + FIXED ( 307262 95580 ) N ;
    - spare_01_buf_0 BUFx2_ASAP7_75t_R + FIXED ( 307424 95580 ) N ;
    - spare_01_buf_1 BUFx4_ASAP7_75t_R + FIXED ( 307694 95580 ) N ;
    - spare_01_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 308072 95580 ) N ;
    - spare_01_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 308396 95580 ) N ;
    - spare_01_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 308720 95580 ) N ;
    - spare_01_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 309152 95580 ) N ;
    - spare_01_xor2 XOR2x2_ASAP7_75t_R + FIXED ( 309584 95580 ) N ;
    - spare_01_flop SDFHx1_ASAP7_75t_R + FIXED ( 310178 95580 ) N ;
    - spare_01_icg ICGx1_ASAP7_75t_R + FIXED ( 311528 95580 ) N ;
    - spare_01_tie TIELOx1_ASAP7_75t_R + FIXED ( 312500 95580 ) N ;
    - spare_02_inv_0 INVx1_ASAP7_75t_R + FIXED ( 337100 95580 ) N ;
    - spare_02_inv_1 INVx1_ASAP7_75t_R + FIXED ( 337262 95580 ) N ;
    - spare_02_buf_0 BUFx2_ASAP7_75t_R + FIXED ( 337424 95580 ) N ;
    - spare_02_buf_1 BUFx4_ASAP7_75t_R + FIXED ( 337694 95580 ) N ;
    - spare_02_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 338072 95580 ) N ;
    - spare_02_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 338396 95580 ) N ;
    - spare_02_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 338720 95580 ) N ;
    - spare_02_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 339152 95580 ) N ;
    - spare_02_xor2 XOR2x2_ASAP7_75t_R + FIXED ( 339584 95580 ) N ;
    - spare_02_flop SDFHx1_ASAP7_75t_R + FIXED ( 340178 95580 ) N ;
    - spare_02_icg ICGx1_ASAP7_75t_R + FIXED ( 341528 95580 ) N ;
    - spare_02_tie TIELOx1_ASAP7_75t_R + FIXED ( 342500 95580 ) N ;
    - scan_buffer_24 BUFx2_ASAP7_75t_R + PLACED ( 298000 95040 ) N ;
    - clock_gate_24 ICGx1_ASAP7_75t_R + PLACED ( 300000 95310 ) FS ;
    - u_sync.meta$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 330000 95310 ) FS ;
    - u_sync.q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 332000 95310 ) FS ;
END COMPONENTS
PINS 80 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -144 -16 ) ( 144 16 )
        + FIXED ( 1000 95000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M7 ( -144 -16 ) ( 144 16 )
        + FIXED ( 3000 95000 ) N ;
    - rx_tdata[0] + NET rx_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 300000 42 ) N ;
    - rx_tvalid + NET rx_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 301440 42 ) N ;
    - rx_tready + NET rx_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 302880 42 ) N ;
    - probe_chip[0] + NET probe_chip[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 304320 42 ) N ;
    - probe_valid + NET probe_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 305760 42 ) N ;
    - dfe_clk + NET dfe_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 307200 42 ) N ;
    - dfe_rst_n + NET dfe_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 308640 42 ) N ;
    - mat_data[0] + NET mat_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 379958 90000 ) N ;
    - mat_valid + NET mat_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 379958 91200 ) N ;
    - mat_ready + NET mat_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 379958 92400 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 379958 93600 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 379958 94800 ) N ;
    - csr_req + NET csr_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 150000 ) N ;
    - csr_ack + NET csr_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 298320 189958 ) N ;
    - slot_trigger + NET slot_trigger + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 299040 189958 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 299760 189958 ) N ;
    - reg_rst_n + NET reg_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 300480 189958 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 301200 189958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 301920 189958 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 302640 189958 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 303360 189958 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 304080 189958 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 304800 189958 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 305520 189958 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 306240 189958 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 306960 189958 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 307680 189958 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 308400 189958 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 309120 189958 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 309840 189958 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 310560 189958 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 311280 189958 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 312000 189958 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 312720 189958 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 313440 189958 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 314160 189958 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 314880 189958 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 315600 189958 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 316320 189958 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 317040 189958 ) N ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 317760 189958 ) N ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 318480 189958 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 319200 189958 ) N ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 319920 189958 ) N ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 320640 189958 ) N ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 321360 189958 ) N ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 322080 189958 ) N ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 322800 189958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 323520 189958 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 324240 189958 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 324960 189958 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 325680 189958 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 326400 189958 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 327120 189958 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 327840 189958 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 328560 189958 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 329280 189958 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 330000 189958 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 330720 189958 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 331440 189958 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 332160 189958 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 332880 189958 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 333600 189958 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 334320 189958 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 335040 189958 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 335760 189958 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 336480 189958 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 337200 189958 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 337920 189958 ) N ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 338640 189958 ) N ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 339360 189958 ) N ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 340080 189958 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 340800 189958 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 341520 189958 ) N ;
    - scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 342240 189958 ) N ;
    - scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 342960 189958 ) N ;
    - scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 343680 189958 ) N ;
    - scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 344400 189958 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 288 + SHAPE STRIPE ( 1000 0 ) ( 1000 190000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 288 + SHAPE STRIPE ( 3000 0 ) ( 3000 190000 ) ;
END SPECIALNETS
NETS 71 ;
    - core_clk ( PIN core_clk ) ( clock_gate_24 CLK ) ( u_sync.meta$_DFF_P_ CLK ) ( u_sync.q$_DFF_P_ CLK ) ( u_part0 core_clk ) ( u_part1 core_clk ) ( u_part2 core_clk ) ( u_part3 core_clk ) ( chain25_flop CLK ) ( spare_00_flop CLK ) ( chain26_first CLK ) ( chain26_second CLK ) ( spare_00_icg CLK ) + USE CLOCK ;
    - dfe_clk ( PIN dfe_clk ) ( chain27_flop CLK ) ( chain28_flop CLK ) ( spare_01_flop CLK ) ( spare_01_icg CLK ) + USE CLOCK ;
    - reg_clk ( PIN reg_clk ) ( chain29_flop CLK ) ( spare_02_flop CLK ) ( spare_02_icg CLK ) + USE CLOCK ;
    - gated_clock_24 ( clock_gate_24 GCLK ) ( chain24_flop CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( clock_gate_24 SE ) ( chain24_flop SE ) ( chain25_flop SE ) ( spare_00_flop SE ) ( chain26_first SE ) ( chain26_second SE ) ( chain27_flop SE ) ( chain28_flop SE ) ( spare_01_flop SE ) ( chain29_flop SE ) ( spare_02_flop SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_part0 scan_in\[0\] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_part0 scan_out\[0\] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_part0 scan_in\[1\] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_part0 scan_out\[1\] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_part0 scan_in\[2\] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_part0 scan_out\[2\] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_part0 scan_in\[3\] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_part0 scan_out\[3\] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_part0 scan_in\[4\] ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_part0 scan_out\[4\] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_part0 scan_in\[5\] ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_part0 scan_out\[5\] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_part1 scan_in\[0\] ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_part1 scan_out\[0\] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_part1 scan_in\[1\] ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_part1 scan_out\[1\] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_part1 scan_in\[2\] ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_part1 scan_out\[2\] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_part1 scan_in\[3\] ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_part1 scan_out\[3\] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_part1 scan_in\[4\] ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( u_part1 scan_out\[4\] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_part1 scan_in\[5\] ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( u_part1 scan_out\[5\] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_part2 scan_in\[0\] ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( u_part2 scan_out\[0\] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_part2 scan_in\[1\] ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( u_part2 scan_out\[1\] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_part2 scan_in\[2\] ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( u_part2 scan_out\[2\] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_part2 scan_in\[3\] ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( u_part2 scan_out\[3\] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_part2 scan_in\[4\] ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) ( u_part2 scan_out\[4\] ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( u_part2 scan_in\[5\] ) + USE SIGNAL ;
    - scan_out[17] ( PIN scan_out[17] ) ( u_part2 scan_out\[5\] ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( u_part3 scan_in\[0\] ) + USE SIGNAL ;
    - scan_out[18] ( PIN scan_out[18] ) ( u_part3 scan_out\[0\] ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( u_part3 scan_in\[1\] ) + USE SIGNAL ;
    - scan_out[19] ( PIN scan_out[19] ) ( u_part3 scan_out\[1\] ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) ( u_part3 scan_in\[2\] ) + USE SIGNAL ;
    - scan_out[20] ( PIN scan_out[20] ) ( u_part3 scan_out\[2\] ) + USE SIGNAL ;
    - scan_in[21] ( PIN scan_in[21] ) ( u_part3 scan_in\[3\] ) + USE SIGNAL ;
    - scan_out[21] ( PIN scan_out[21] ) ( u_part3 scan_out\[3\] ) + USE SIGNAL ;
    - scan_in[22] ( PIN scan_in[22] ) ( u_part3 scan_in\[4\] ) + USE SIGNAL ;
    - scan_out[22] ( PIN scan_out[22] ) ( u_part3 scan_out\[4\] ) + USE SIGNAL ;
    - scan_in[23] ( PIN scan_in[23] ) ( u_part3 scan_in\[5\] ) + USE SIGNAL ;
    - scan_out[23] ( PIN scan_out[23] ) ( u_part3 scan_out\[5\] ) + USE SIGNAL ;
    - scan_in[24] ( PIN scan_in[24] ) ( scan_buffer_24 A ) + USE SIGNAL ;
    - scan_net_24 ( scan_buffer_24 Y ) ( chain24_flop SI ) + USE SIGNAL ;
    - scan_out[24] ( PIN scan_out[24] ) ( chain24_flop QN ) + USE SIGNAL ;
    - scan_in[25] ( PIN scan_in[25] ) ( chain25_flop SI ) + USE SIGNAL ;
    - chain25_flop_scan ( chain25_flop QN ) ( spare_00_flop SI ) + USE SIGNAL ;
    - scan_out[25] ( PIN scan_out[25] ) ( spare_00_flop QN ) + USE SIGNAL ;
    - scan_in[26] ( PIN scan_in[26] ) ( chain26_first SI ) + USE SIGNAL ;
    - chain26_first_scan ( chain26_first QN ) ( chain26_second SI ) + USE SIGNAL ;
    - scan_out[26] ( PIN scan_out[26] ) ( chain26_second QN ) + USE SIGNAL ;
    - scan_in[27] ( PIN scan_in[27] ) ( chain27_flop SI ) + USE SIGNAL ;
    - scan_out[27] ( PIN scan_out[27] ) ( chain27_flop QN ) ( u_sync.meta$_DFF_P_ D ) + USE SIGNAL ;
    - scan_in[28] ( PIN scan_in[28] ) ( chain28_flop SI ) + USE SIGNAL ;
    - chain28_flop_scan ( chain28_flop QN ) ( spare_01_flop SI ) + USE SIGNAL ;
    - scan_out[28] ( PIN scan_out[28] ) ( spare_01_flop QN ) + USE SIGNAL ;
    - scan_in[29] ( PIN scan_in[29] ) ( chain29_flop SI ) + USE SIGNAL ;
    - chain29_flop_scan ( chain29_flop QN ) ( spare_02_flop SI ) + USE SIGNAL ;
    - scan_out[29] ( PIN scan_out[29] ) ( spare_02_flop QN ) + USE SIGNAL ;
    - sync_stage ( u_sync.meta$_DFF_P_ QN ) ( u_sync.q$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
