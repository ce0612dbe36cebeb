run,date,commit,links,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,record
trial_synthesis,2026-12-25,870aa34,1,synthesis,,,,,,38982,5451.2,01_trial_synthesis.rst
trial_synthesis,2026-12-25,870aa34,2,synthesis,,,,,,74730,10318.6,01_trial_synthesis.rst
trial_synthesis,2026-12-25,870aa34,3,synthesis,,,,,,111296,15296.0,01_trial_synthesis.rst
placement_ready_comb,2026-12-25,44a3285,2,placement,35.4,0,,0,,75108,10360,02_trial_placement.rst
placement,2026-12-25,870aa34,2,placement,94.3,0,,,,74730,10318.6,02_trial_placement.rst
first_full_pass,2026-12-25,24ed7f4,2,signoff,56.3,0,14.9,0,2,74710,12573,04_first_full_pass.rst
second_full_pass,2026-12-25,0e3a94a,2,signoff,47.5,0,7.1,0,0,74639,12482.5,05_second_full_pass.rst
third_pass,2026-12-25,25d0092,2,signoff,78.8,0,16.5,0,0,74639,12518.8,06_clock_slew_closure.rst
fourth_pass,2026-12-25,8b64f69,2,signoff,75.7,0,11.2,0,0,74639,12521.3,06_clock_slew_closure.rst
eco_late_change,2026-12-25,6c00ab0,2,signoff,-6.9,-18.0,12.7,0,0,79309,13420.1,07_late_change_eco.rst
eco_kept_wires,2026-12-25,78617ce,2,detailed route,,,,0,10504,,,09_eco_closure.rst
eco_closure_rebuild_frozen,2026-12-26,14ac7fc,2,signoff,75.7,0,11.2,0,0,74639,12521.3,09_eco_closure.rst
eco_closure,2026-12-26,41cb700,2,signoff,66.6,0,1.8,0,0,79633,13375.9,09_eco_closure.rst
eco_incremental_route,2026-12-26,f6d59f1,2,detailed route,49.2,,9.9,0,341,,,10_eco_convergence.rst
eco_guided_route,2026-12-26,f6d59f1,2,route,49.1,0,7.4,0,0,,,10_eco_convergence.rst
release_1_1_frozen,2026-12-26,a5608c5,2,signoff,75.7,0,11.2,0,0,74639,12521.3,10_eco_convergence.rst
release_1_1_eco,2026-12-26,a5608c5,2,signoff,51.0,0,7.4,0,0,79633,13367.1,10_eco_convergence.rst
defect_eco_stage,2026-12-26,059ab02,2,route,65.9,0,0.9,,0,,,11_defect_eco.rst
defect_eco_fix_stage,2026-12-26,059ab02,2,route,64.9,0,9.5,,0,,,11_defect_eco.rst
release_1_2_record,2026-12-26,fd18651,2,signoff,66.1,0,9.5,,0,79692,13380.7,11_defect_eco.rst
speed_grade_place,2026-12-26,7920e7b,2,placement,0.0,0,,,,,,12_speed_grade.rst
speed_grade_cts,2026-12-26,7920e7b,2,cts,11.8,0,16.0,,,,,12_speed_grade.rst
speed_grade_route,2026-12-27,7920e7b,2,route,33.6,0,15.8,0,0,,,12_speed_grade.rst
speed_grade_record,2026-12-27,b8ebdff,2,signoff,33.2,0,15.8,0,0,79321,13492.9,12_speed_grade.rst
count_band_region_trial,2026-12-27,0589f11,2,cts,18.3,0,7.9,,,,,13_mended_grade.rst
count_band_edge_trial,2026-12-27,0589f11,2,cts,21.2,0,16.9,,,,,13_mended_grade.rst
mended_grade_place,2026-12-27,959a1f9,2,placement,0.0,0,,,,,,13_mended_grade.rst
mended_grade_cts,2026-12-27,959a1f9,2,cts,17.9,0,8.9,,,,,13_mended_grade.rst
mended_grade_route,2026-12-27,959a1f9,2,route,25.1,0,4.9,0,0,,,13_mended_grade.rst
mended_grade_record,2026-12-27,185f054,2,signoff,18.9,0,2.5,0,0,79727,13544.1,13_mended_grade.rst
release_2_0_place,2026-12-27,f83e3d2,2,placement,0.0,0,,,,,,13_mended_grade.rst
release_2_0_cts,2026-12-27,f83e3d2,2,cts,17.9,0,8.9,,,,,13_mended_grade.rst
release_2_0_route,2026-12-27,f83e3d2,2,route,25.1,0,4.9,0,0,,,13_mended_grade.rst
release_2_0_release,2026-12-27,f83e3d2,2,signoff,18.9,0,2.5,0,0,79727,13544.1,13_mended_grade.rst
