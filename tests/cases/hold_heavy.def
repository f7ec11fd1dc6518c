# ---------------------------------------------------------------------------
# hold_heavy.def : routed case with hold buffers over their share
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
COMPONENTS 9 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - launch SDFHx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - capture SDFHx1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - logic_and AND2x2_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 2808 0 ) N ;
    - hold1 BUFx4_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - hold2 BUFx4_ASAP7_75t_R + PLACED ( 3888 0 ) N ;
    - hold3 BUFx4_ASAP7_75t_R + PLACED ( 4536 0 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 5184 0 ) N ;
END COMPONENTS
NETS 1 ;
    - launch_q ( launch QN ) ( logic_and A )
      + ROUTED M2 ( 1000 1000 ) ( 2300 * ) ;
END NETS
END DESIGN
