name,value,limit,verdict,source
band_height_um,472.5000,,INFO,build/eco/measure/channels/7_1_eco_macros.log: y 941.22 to 1413.72
channel_g_lane_0_u_lane_g_lane_1_u_lane_um,39.8400,max 40,PASS,"build/eco/measure/channels/7_1_eco_macros.log: x 1509.60 to 1549.44, y 1413.72 to 2354.94"
channel_g_lane_3_u_lane_g_lane_2_u_lane_um,39.8400,max 40,PASS,"build/eco/measure/channels/7_1_eco_macros.log: x 1509.60 to 1549.44, y 0.00 to 941.22"
