VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 9 ;
    - TAP_TAPCELL_ROW_0_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 1000 2720 ) N ;
    - clkbuf_0_clk sky130_fd_sc_hd__clkbuf_8 + PLACED ( 2000 2720 ) N ;
    - u_gate.u_cell sky130_fd_sc_hd__sdlclkp_1 + PLACED ( 8000 2720 ) N ;
    - u_count\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2000 5440 ) FS ;
    - u_count\[1\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 12000 5440 ) FS ;
    - _10_ sky130_fd_sc_hd__xor2_1 + PLACED ( 20000 2720 ) N ;
    - rebuffer1 sky130_fd_sc_hd__buf_2 + PLACED ( 24000 2720 ) N ;
    - hold2 sky130_fd_sc_hd__buf_1 + PLACED ( 28000 2720 ) N ;
    - FILL_0_0 sky130_fd_sc_hd__decap_3 + PLACED ( 32000 2720 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - count + NET count_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( u_gate.u_cell CLK ) ( u_count\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - gated_clk ( u_gate.u_cell GCLK ) ( u_count\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - enable ( PIN enable ) ( u_gate.u_cell GATE ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_gate.u_cell SCE ) ( u_count\[0\]$_DFF_P_ SCE )
      ( u_count\[1\]$_DFF_P_ SCE ) + USE SIGNAL ;
    - count0 ( u_count\[0\]$_DFF_P_ Q ) ( _10_ A ) ( u_count\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - count1 ( u_count\[1\]$_DFF_P_ Q ) ( _10_ B ) ( rebuffer1 A ) + USE SIGNAL ;
    - next ( _10_ X ) ( hold2 A ) + USE SIGNAL ;
    - count_out ( PIN count ) ( rebuffer1 X ) + USE SIGNAL ;
END NETS
END DESIGN
