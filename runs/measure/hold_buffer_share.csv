name,value,limit,verdict,source
hold_buffer_share_lane_pct,1.6529,max 10,PASS,build/measure/hold_share/6_1_eco_area.log
hold_buffer_share_top_pct,0.2886,max 10,PASS,build/measure/hold_share/6_1_eco_area.log
hold_buffer_share_die_pct,1.2838,max 10,PASS,build/measure/hold_share/6_1_eco_area.log build/measure/hold_share/6_1_eco_area.log
