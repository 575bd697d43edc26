set utilization 0.60
set notch_fraction {1 4}
set core_margin 10.0
set tile_channel 40.0
set signal_layers Metal2-TopMetal1
set spare_regions {west_strip collector_strip_west collector_strip_south elbow west_arm south_arm}
set top_chains {18 19 20}
set one_cycle_pins {hold coef_index* coef_load coef_swap tap_write tap_index* tap_data*}
