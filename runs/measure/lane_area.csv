name,value,limit,verdict,source
lane_utilization_pct,52.0872,52 +- 1.5,PASS,build/measure/lane_area/6_1_eco_area.log
lane_cell_density_pct,33.3362,,INFO,build/measure/lane_area/6_1_eco_area.log
lane_aspect_ratio,1.6039,1.6 +- 0.05,PASS,build/measure/lane_area/6_1_eco_area.log
lane_outline_width_um,1512.0000,,INFO,build/measure/lane_area/6_1_eco_area.log
lane_outline_height_um,941.2200,,INFO,build/measure/lane_area/6_1_eco_area.log
