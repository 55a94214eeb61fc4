VERSION 5.8 ;
DESIGN dca_bank ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 8 ;
    - u_reg.value$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 2000 1000 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - hold2 HB4xp67_ASAP7_75t_R + PLACED ( 4000 1000 ) N ;
    - clkbuf_leaf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
    - rebuffer3 BUFx2_ASAP7_75t_R + PLACED ( 6000 1000 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 7000 1000 ) N ;
    - spare4 BUFx2_ASAP7_75t_R + PLACED ( 8000 1000 ) N ;
END COMPONENTS
NETS 5 ;
    - d ( PIN d ) ( input1 A ) ;
    - net1 ( input1 Y ) ( _101_ A ) ;
    - n1 ( _101_ Y ) ( hold2 A ) ;
    - net2 ( hold2 Y ) ( u_reg.value$_DFF_P_ D ) ;
    - clk ( PIN clk ) ( clkbuf_leaf_0_clk A ) ;
END NETS
END DESIGN
