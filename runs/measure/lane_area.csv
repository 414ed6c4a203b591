name,value,limit,verdict,source
lane_utilization_pct,57.1403,max 52,FAIL,build/measure/lane_area/6_1_eco_area.log
lane_cell_density_pct,37.9703,,INFO,build/measure/lane_area/6_1_eco_area.log
lane_aspect_ratio,1.6006,1.6 +- 0.05,PASS,build/measure/lane_area/6_1_eco_area.log
