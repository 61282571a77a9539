VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_report_bad ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u_regs.matrix_busy$_DFFE_PN0P_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 0 0 ) N ;
    - _10_ sky130_fd_sc_hd__nand2_1 + PLACED ( 12000 0 ) N ;
    - _11_ sky130_fd_sc_hd__inv_1 + PLACED ( 14000 0 ) N ;
    - FILL_0 sky130_fd_sc_hd__fill_1 + PLACED ( 15500 0 ) N ;
END COMPONENTS
NETS 3 ;
    - u_regs.matrix_busy ( u_regs.matrix_busy$_DFFE_PN0P_ Q ) ( _10_ A ) + USE SIGNAL
      + ROUTED met1 ( 11000 1000 ) ( 12500 * ) ;
    - _20_ ( _10_ Y ) ( _11_ A ) + USE SIGNAL
      + ROUTED met1 ( 12800 1000 ) ( 14200 * ) ;
    - _21_ ( _11_ Y ) ( u_regs.matrix_busy$_DFFE_PN0P_ D ) + USE SIGNAL
      + ROUTED met2 ( 14500 1500 ) ( 1000 * ) ;
END NETS
END DESIGN
