name,value,limit,verdict,source
hold_buffer_share_lane_pct,1.6334,max 10,PASS,build/eco/measure/hold_share/7_2_eco_area.log
hold_buffer_share_top_pct,0.2886,max 10,PASS,build/eco/measure/hold_share/7_1_eco_area.log
hold_buffer_share_die_pct,1.2727,max 10,PASS,build/eco/measure/hold_share/7_2_eco_area.log build/eco/measure/hold_share/7_1_eco_area.log
