VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN link_trainer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4300000 1075000 ) ;
REGIONS 1 ;
    - TRN ( 100000 54000 ) ( 4280000 1021000 ) ;
END REGIONS
COMPONENTS 10 ;
    - u_trainer.u_pivot.state_q sg13g2_dfrbpq_1 + PLACED ( 1000320 502740 ) N ;
    - u_trainer.u_pivot.good_q sg13g2_dfrbpq_1 + PLACED ( 1020000 502740 ) N ;
    - u_trainer.u_pivot.loose_q sg13g2_dfrbpq_1 + PLACED ( 1040160 502740 ) N ;
    - u_trainer.u_pivot.ground_q sg13g2_dfrbpq_1 + PLACED ( 1060320 502740 ) N ;
    - u_trainer.g_bank\[0\].u_bank.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 720000 887000 ) N ;
    - FILLER_0_1 sg13g2_fill_1 + SOURCE DIST + PLACED ( 1100160 502740 ) N ;
    - _000200_ sg13g2_and2_1 + PLACED ( 2000160 22680 ) N ;
    - _000300_ sg13g2_and2_1 + PLACED ( 30240 502740 ) N ;
    - u_always_on.u_tap_store.tap_q sg13g2_dfrbpq_1 + PLACED ( 2010240 15120 ) FS ;
    - u_always_on.u_tap_store.moved_q sg13g2_dfrbpq_1 + PLACED ( 2000160 600300 ) N ;
END COMPONENTS
PINS 5 ;
    - pwr_iso_en + NET pwr_iso_en + DIRECTION INPUT + USE SIGNAL ;
    - tx_out + NET tx_out + DIRECTION OUTPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VDD_TRN + NET VDD_TRN + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS
SPECIALNETS 3 ;
    - VDD ( PIN VDD ) ( u_trainer.u_pivot.state_q VDD ) ( _000200_ VDD ) ( _000300_ VDD )
      ( u_always_on.u_tap_store.tap_q VDD ) ( u_always_on.u_tap_store.moved_q VDD ) + USE POWER ;
    - VDD_TRN ( PIN VDD_TRN ) ( u_trainer.u_pivot.good_q VDD ) ( u_trainer.u_pivot.ground_q VDD )
      ( u_trainer.u_pivot.ground_q VSS )
      ( u_trainer.g_bank\[0\].u_bank.u_macro VDD! ) ( u_trainer.g_bank\[0\].u_bank.u_macro VDDARRAY! )
      ( FILLER_0_1 VDD ) + USE POWER ;
    - VSS ( PIN VSS ) ( u_trainer.u_pivot.state_q VSS ) ( u_trainer.u_pivot.good_q VSS )
      ( u_trainer.u_pivot.loose_q VSS ) ( u_trainer.g_bank\[0\].u_bank.u_macro VSS! ) ( FILLER_0_1 VSS )
      ( _000200_ VSS ) ( _000300_ VSS ) ( u_always_on.u_tap_store.tap_q VSS )
      ( u_always_on.u_tap_store.moved_q VSS ) + USE GROUND ;
END SPECIALNETS
NETS 5 ;
    - pwr_iso_en ( PIN pwr_iso_en ) ( _000300_ A ) ;
    - switched_data ( u_trainer.u_pivot.good_q Q ) ( _000200_ A ) ( _000300_ B ) ;
    - tap_hold ( u_always_on.u_tap_store.tap_q Q ) ( _000200_ B ) ;
    - tap_next ( _000200_ X ) ( u_always_on.u_tap_store.tap_q D ) ;
    - tx_out ( _000300_ X ) ( PIN tx_out ) ;
END NETS
END DESIGN
