name,value,limit,verdict,source
hold_buffer_share_lane_pct,1.4836,max 10,PASS,build/measure/hold_share/6_1_eco_area.log
hold_buffer_share_top_pct,1.9568,max 10,PASS,build/measure/hold_share/6_1_eco_area.log
hold_buffer_share_die_pct,1.6047,max 10,PASS,build/measure/hold_share/6_1_eco_area.log build/measure/hold_share/6_1_eco_area.log
