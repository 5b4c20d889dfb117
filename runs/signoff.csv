name,figure,value
azc_part,cell_area_um2,284932
azc_part,core_area_um2,840840
azc_part,die_area_um2,870269
azc_part,hold_slack_ns,-0.018812
azc_part,period_ns,8.695
azc_part,power_mw,25.2922
azc_part,setup_slack_ns,-0.679961
azc_part,wire_length_um,871031
