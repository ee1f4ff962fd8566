VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gate_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62000 66000 ) ;
COMPONENTS 5 ;
    - FILLER_0_1007 DECAPx10_ASAP7_75t_L + SOURCE DIST + PLACED ( 55458 1080 ) N ;
    - u_core.u_clkmux AO22x2_ASAP7_75t_R + PLACED ( 31914 37800 ) N ;
    - u_core.u_cfg.u_ack_sync.meta$_SDFF_PN0_ DFFHQx4_ASAP7_75t_R + PLACED ( 50706 43470 ) FS ;
    - u_core.u_fifo.u_rd_ptr_sync.meta\[0\]$_SDFF_PN0_ DFFHQx4_ASAP7_75t_R
      + PLACED ( 45468 48330 ) N ;
    - u_core.add_17 AND2x2_ASAP7_75t_SL + PLACED ( 10000 10000 ) N ;
END COMPONENTS
END DESIGN
