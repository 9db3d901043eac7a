# Congestion map of the global-route trial, run inside the GUI

gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(REPORTS_DIR)/5_0_grt_trial_congestion.csv
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::fit
save_image -width 1800 $::env(REPORTS_DIR)/5_0_grt_trial_congestion.png
gui::hide
