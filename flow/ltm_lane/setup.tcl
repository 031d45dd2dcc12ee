# SYNTHESIS
set design ltm_lane
set rtl_dirs {rtl/lane}
set blackboxes {}
set clock_period 941
