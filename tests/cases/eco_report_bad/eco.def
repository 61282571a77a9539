VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_report_bad ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - u_regs.matrix_busy$_DFFE_PP_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 0 0 ) N ;
    - _10_ sky130_fd_sc_hd__nand2_2 + PLACED ( 12000 0 ) N ;
    - _11_ sky130_fd_sc_hd__inv_1 + PLACED ( 14000 0 ) N ;
    - eco__30_ sky130_fd_sc_hd__and2_1 + PLACED ( 15500 0 ) N ;
    - FILL_0 sky130_fd_sc_hd__fill_1 + PLACED ( 17500 0 ) N ;
END COMPONENTS
NETS 4 ;
    - u_regs.matrix_busy ( u_regs.matrix_busy$_DFFE_PP_ Q ) ( _10_ A ) + USE SIGNAL
      + ROUTED met1 ( 11000 1000 ) ( 12500 * ) ;
    - _20_ ( _10_ Y ) ( _11_ A ) + USE SIGNAL
      + ROUTED met1 ( 12800 1000 ) ( 13400 * ) met2 ( 13400 1000 ) ( 14200 * ) ;
    - _21_ ( _11_ Y ) ( eco__30_ A ) + USE SIGNAL
      + ROUTED met1 ( 14500 1000 ) ( 15700 * ) ;
    - eco_31 ( eco__30_ X ) ( u_regs.matrix_busy$_DFFE_PP_ D ) + USE SIGNAL
      + ROUTED met2 ( 15800 1500 ) ( 1000 * ) ;
END NETS
END DESIGN
