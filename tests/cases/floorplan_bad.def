VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bistre_sc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 164808 165240 ) ;
COMPONENTS 18 ;
    - g_bank\[0\].u_bank.u_ram.u_sram fakeregfile_128x64 + FIXED ( 60048 129870 ) N ;
    - g_bank\[1\].u_bank.u_ram.u_sram fakeregfile_128x64 + FIXED ( 60048 96120 ) N ;
    - g_bank\[2\].u_bank.u_ram.u_sram fakeregfile_128x64 + FIXED ( 73440 129870 ) N ;
    - g_bank\[3\].u_bank.u_ram.u_sram fakeregfile_128x64 + FIXED ( 40000 96120 ) E ;
    - u_fifo.g_ram\[0\].u_ram.u_sram fakeregfile_64x64 + FIXED ( 87426 54540 ) N ;
    - u_fifo.g_ram\[1\].u_ram.u_sram fakeregfile_64x64 + FIXED ( 95786 54540 ) FN ;
    - u_fifo.g_ram\[2\].u_ram.u_sram fakeregfile_64x64 + FIXED ( 114156 54540 ) N ;
    - u_fifo.g_ram\[3\].u_ram.u_sram fakeregfile_64x64 + FIXED ( 122516 54540 ) FN ;
    - u_dirty.g_lane\[0\].u_ram_high.u_macro fakeram_256x64 + FIXED ( 74844 1080 ) N ;
    - u_dirty.g_lane\[0\].u_ram_low.u_macro fakeram_256x64 + FIXED ( 91564 1080 ) FN ;
    - u_dirty.g_lane\[1\].u_ram_high.u_macro fakeram_256x64 + FIXED ( 119304 1080 ) N ;
    - u_dirty.g_lane\[1\].u_ram_low.u_macro fakeram_256x64 + FIXED ( 136024 1080 ) FN ;
    - u_regs.ctrl_enable$_SDFFE_PP1P_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
    - u_regs.scratch\[0\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 21350 20000 ) N ;
    - u_fifo.u_sync_wptr.meta\[0\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_R + PLACED ( 22700 20000 ) N ;
    - u_fifo.u_sync_wptr.q\[0\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_R + PLACED ( 24050 20000 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 100000 100000 ) N ;
    - rebuffer2 INVx2_ASAP7_75t_R + PLACED ( 82350 82650 ) N ;
END COMPONENTS
PINS 3 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 40044 35 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 40908 35 ) N ;
    - die0_valid + NET die0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 30012 35 ) N ;
END PINS
BLOCKAGES 9 ;
    - PLACEMENT RECT ( 82404 81540 ) ( 164808 165240 ) ;
    - LAYER M1 RECT ( 82404 82620 ) ( 164808 165240 ) ;
    - LAYER M2 RECT ( 82404 82620 ) ( 164808 165240 ) ;
    - LAYER M3 RECT ( 82404 82620 ) ( 164808 165240 ) ;
    - LAYER M4 RECT ( 82404 82620 ) ( 164808 165240 ) ;
    - LAYER M5 RECT ( 82404 82620 ) ( 164808 165240 ) ;
    - LAYER M6 RECT ( 82404 82620 ) ( 164808 165240 ) ;
    - LAYER M7 RECT ( 82404 82620 ) ( 164808 165240 ) ;
    - LAYER M9 RECT ( 82404 82620 ) ( 164808 165240 ) ;
END BLOCKAGES
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_regs.ctrl_enable$_SDFFE_PP1P_ SI ) + USE SIGNAL ;
    - chain_a ( u_regs.ctrl_enable$_SDFFE_PP1P_ QN ) ( u_regs.scratch\[0\]$_SDFFE_PP0P_ SI ) + USE SIGNAL ;
    - chain_b ( u_regs.scratch\[0\]$_SDFFE_PP0P_ QN ) ( u_fifo.u_sync_wptr.meta\[0\]$_SDFF_PN0_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_fifo.u_sync_wptr.meta\[0\]$_SDFF_PN0_ QN ) + USE SIGNAL ;
    - sync_q ( u_fifo.u_sync_wptr.meta\[0\]$_SDFF_PN0_ QN ) ( u_fifo.u_sync_wptr.q\[0\]$_SDFF_PN0_ D ) + USE SIGNAL ;
END NETS
END DESIGN
