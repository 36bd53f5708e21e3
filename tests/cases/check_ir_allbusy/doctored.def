VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN link_trainer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4300000 1075000 ) ;
COMPONENTS 19 ;
    - u_trainer.g_lane\[0\].u_lane.acc_q\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 200000 500000 ) N ;
    - u_trainer.g_lane\[1\].u_lane.acc_q\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 204800 500000 ) N ;
    - u_trainer.g_lane\[2\].u_lane.acc_q\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 209600 500000 ) N ;
    - u_trainer.g_lane\[3\].u_lane.acc_q\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 214400 500000 ) N ;
    - u_trainer.g_lane\[4\].u_lane.acc_q\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 219200 500000 ) N ;
    - u_trainer.g_lane\[5\].u_lane.acc_q\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 224000 500000 ) N ;
    - u_trainer.g_lane\[6\].u_lane.acc_q\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 228800 500000 ) N ;
    - u_trainer.g_lane\[7\].u_lane.acc_q\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 233600 500000 ) N ;
    - u_trainer.g_lane\[8\].u_lane.acc_q\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 238400 500000 ) N ;
    - u_trainer.g_lane\[9\].u_lane.acc_q\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 243200 500000 ) N ;
    - u_trainer.g_lane\[10\].u_lane.acc_q\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 248000 500000 ) N ;
    - u_trainer.g_lane\[11\].u_lane.acc_q\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 252800 500000 ) N ;
    - u_trainer.g_lane\[12\].u_lane.acc_q\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 257600 500000 ) N ;
    - u_trainer.g_lane\[13\].u_lane.acc_q\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 262400 500000 ) N ;
    - _000100_ sg13g2_nand2_1 + PLACED ( 267200 500000 ) N ;
    - u_trainer.g_bank\[0\].u_bank.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + PLACED ( 272000 500000 ) N ;
    - u_trainer.u_pivot.state_q$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 276800 500000 ) N ;
    - u_always_on.u_tap_store.tap_q\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 281600 500000 ) N ;
    - clkbuf_0_clk_core sg13g2_buf_8 + PLACED ( 286400 500000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VDD_TRN + NET VDD_TRN + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS
SPECIALNETS 3 ;
    - VDD ( PIN VDD ) ( u_always_on.u_tap_store.tap_q\[0\]$_DFF_PP0_ VDD ) ( clkbuf_0_clk_core VDD ) + USE POWER ;
    - VDD_TRN ( PIN VDD_TRN )
      ( u_trainer.g_lane\[0\].u_lane.acc_q\[0\]$_DFF_PP0_ VDD )
      ( u_trainer.g_lane\[1\].u_lane.acc_q\[0\]$_DFF_PP0_ VDD )
      ( u_trainer.g_lane\[2\].u_lane.acc_q\[0\]$_DFF_PP0_ VDD )
      ( u_trainer.g_lane\[3\].u_lane.acc_q\[0\]$_DFF_PP0_ VDD )
      ( u_trainer.g_lane\[4\].u_lane.acc_q\[0\]$_DFF_PP0_ VDD )
      ( u_trainer.g_lane\[5\].u_lane.acc_q\[0\]$_DFF_PP0_ VDD )
      ( u_trainer.g_lane\[6\].u_lane.acc_q\[0\]$_DFF_PP0_ VDD )
      ( u_trainer.g_lane\[7\].u_lane.acc_q\[0\]$_DFF_PP0_ VDD )
      ( u_trainer.g_lane\[8\].u_lane.acc_q\[0\]$_DFF_PP0_ VDD )
      ( u_trainer.g_lane\[9\].u_lane.acc_q\[0\]$_DFF_PP0_ VDD )
      ( u_trainer.g_lane\[10\].u_lane.acc_q\[0\]$_DFF_PP0_ VDD )
      ( u_trainer.g_lane\[11\].u_lane.acc_q\[0\]$_DFF_PP0_ VDD )
      ( u_trainer.g_lane\[12\].u_lane.acc_q\[0\]$_DFF_PP0_ VDD )
      ( u_trainer.g_lane\[13\].u_lane.acc_q\[0\]$_DFF_PP0_ VDD )
      ( _000100_ VDD )
      ( u_trainer.g_bank\[0\].u_bank.u_macro VDD! )
      ( u_trainer.g_bank\[0\].u_bank.u_macro VDDARRAY! )
      ( u_trainer.u_pivot.state_q$_DFF_PP0_ VDD ) + USE POWER ;
    - VSS ( PIN VSS )
      ( u_trainer.g_lane\[0\].u_lane.acc_q\[0\]$_DFF_PP0_ VSS )
      ( u_trainer.g_lane\[1\].u_lane.acc_q\[0\]$_DFF_PP0_ VSS )
      ( u_trainer.g_lane\[2\].u_lane.acc_q\[0\]$_DFF_PP0_ VSS )
      ( u_trainer.g_lane\[3\].u_lane.acc_q\[0\]$_DFF_PP0_ VSS )
      ( u_trainer.g_lane\[4\].u_lane.acc_q\[0\]$_DFF_PP0_ VSS )
      ( u_trainer.g_lane\[5\].u_lane.acc_q\[0\]$_DFF_PP0_ VSS )
      ( u_trainer.g_lane\[6\].u_lane.acc_q\[0\]$_DFF_PP0_ VSS )
      ( u_trainer.g_lane\[7\].u_lane.acc_q\[0\]$_DFF_PP0_ VSS )
      ( u_trainer.g_lane\[8\].u_lane.acc_q\[0\]$_DFF_PP0_ VSS )
      ( u_trainer.g_lane\[9\].u_lane.acc_q\[0\]$_DFF_PP0_ VSS )
      ( u_trainer.g_lane\[10\].u_lane.acc_q\[0\]$_DFF_PP0_ VSS )
      ( u_trainer.g_lane\[11\].u_lane.acc_q\[0\]$_DFF_PP0_ VSS )
      ( u_trainer.g_lane\[12\].u_lane.acc_q\[0\]$_DFF_PP0_ VSS )
      ( u_trainer.g_lane\[13\].u_lane.acc_q\[0\]$_DFF_PP0_ VSS )
      ( _000100_ VSS )
      ( u_trainer.u_pivot.state_q$_DFF_PP0_ VSS )
      ( u_always_on.u_tap_store.tap_q\[0\]$_DFF_PP0_ VSS )
      ( clkbuf_0_clk_core VSS )
      ( u_trainer.g_bank\[0\].u_bank.u_macro VSS! ) + USE GROUND ;
END SPECIALNETS
NETS 3 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK ;
    - clknet_0_clk_core
      ( clkbuf_0_clk_core X )
      ( u_trainer.g_lane\[0\].u_lane.acc_q\[0\]$_DFF_PP0_ CLK )
      ( u_trainer.g_lane\[1\].u_lane.acc_q\[0\]$_DFF_PP0_ CLK )
      ( u_trainer.g_lane\[2\].u_lane.acc_q\[0\]$_DFF_PP0_ CLK )
      ( u_trainer.g_lane\[3\].u_lane.acc_q\[0\]$_DFF_PP0_ CLK )
      ( u_trainer.g_lane\[4\].u_lane.acc_q\[0\]$_DFF_PP0_ CLK )
      ( u_trainer.g_lane\[5\].u_lane.acc_q\[0\]$_DFF_PP0_ CLK )
      ( u_trainer.g_lane\[6\].u_lane.acc_q\[0\]$_DFF_PP0_ CLK )
      ( u_trainer.g_lane\[7\].u_lane.acc_q\[0\]$_DFF_PP0_ CLK )
      ( u_trainer.g_lane\[8\].u_lane.acc_q\[0\]$_DFF_PP0_ CLK )
      ( u_trainer.g_lane\[9\].u_lane.acc_q\[0\]$_DFF_PP0_ CLK )
      ( u_trainer.g_lane\[10\].u_lane.acc_q\[0\]$_DFF_PP0_ CLK )
      ( u_trainer.g_lane\[11\].u_lane.acc_q\[0\]$_DFF_PP0_ CLK )
      ( u_trainer.g_lane\[12\].u_lane.acc_q\[0\]$_DFF_PP0_ CLK )
      ( u_trainer.g_lane\[13\].u_lane.acc_q\[0\]$_DFF_PP0_ CLK )
      ( u_trainer.u_pivot.state_q$_DFF_PP0_ CLK )
      ( u_always_on.u_tap_store.tap_q\[0\]$_DFF_PP0_ CLK )
      ( u_trainer.g_bank\[0\].u_bank.u_macro A_CLK ) + USE CLOCK ;
    - _000001_ ( _000100_ Y ) ( u_trainer.g_lane\[0\].u_lane.acc_q\[0\]$_DFF_PP0_ D ) ;
END NETS
END DESIGN
