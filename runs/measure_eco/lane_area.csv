name,value,limit,verdict,source
lane_utilization_pct,52.3727,52 +- 1.5,PASS,build/eco/measure/lane_area/7_2_eco_area.log
lane_cell_density_pct,33.7334,,INFO,build/eco/measure/lane_area/7_2_eco_area.log
lane_aspect_ratio,1.6039,1.6 +- 0.05,PASS,build/eco/measure/lane_area/7_2_eco_area.log
lane_outline_width_um,1513.9200,,INFO,build/eco/measure/lane_area/7_2_eco_area.log
lane_outline_height_um,945.0000,,INFO,build/eco/measure/lane_area/7_2_eco_area.log
