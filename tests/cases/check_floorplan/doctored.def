VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN link_trainer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4435200 1126440 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 9198 BY 1 STEP 480 0 ;
ROW ROW_2_TRN CoreSite 100320 18900 N DO 8990 BY 1 STEP 480 0 ;
REGIONS 1 ;
    - TRN ( 100000 54000 ) ( 4415200 1072440 ) ;
END REGIONS
COMPONENTS 5 ;
    - u_trainer.g_bank\[0\].u_bank.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 720000 897220 ) FS ;
    - u_trainer.g_bank\[8\].u_bank.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 720000 59000 ) N ;
    - u_trainer.u_pivot.state_q_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 2000000 15120 ) N ;
    - u_always_on.u_power_control.u_iso_sync.meta_q_reg sg13g2_sdfrbpq_1 + PLACED ( 20160 500220 ) N ;
    - u_always_on.u_register_port.hold_q_reg\[0\] sg13g2_dfrbpq_1 + PLACED ( 20160 504000 ) N ;
END COMPONENTS
PINS 3 ;
    - ff_tap[0] + NET ff_tap[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 730080 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 200340 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -10000 ) ( 5000 10000 )
        + FIXED ( 403520 503220 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( u_trainer.u_pivot.state_q_reg\[0\] VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 10000 503220 ) ( 4425200 503220 ) ;
END SPECIALNETS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_always_on.u_power_control.u_iso_sync.meta_q_reg SCD ) + USE SIGNAL ;
    - ff_tap[0] ( PIN ff_tap[0] ) ( u_always_on.u_power_control.u_iso_sync.meta_q_reg Q ) + USE SIGNAL ;
END NETS
GROUPS 1 ;
    - TRN u_trainer.u_pivot.state_q_reg\[0\] u_trainer.g_bank\[0\].u_bank.u_macro u_trainer.g_bank\[8\].u_bank.u_macro + REGION TRN ;
END GROUPS
END DESIGN
