name,value,limit,verdict,source
band_height_um,472.5000,,INFO,build/measure/channels/6_1_eco_macros.log: y 899.64 to 1372.14
channel_g_lane_0_u_lane_g_lane_1_u_lane_um,39.8400,max 40,PASS,"build/measure/channels/6_1_eco_macros.log: x 1440.00 to 1479.84, y 1372.14 to 2271.78"
channel_g_lane_3_u_lane_g_lane_2_u_lane_um,39.8400,max 40,PASS,"build/measure/channels/6_1_eco_macros.log: x 1440.00 to 1479.84, y 0.00 to 899.64"
