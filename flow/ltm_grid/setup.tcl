# SYNTHESIS
set design ltm_grid
set rtl_dirs {rtl/grid}
set blackboxes {}
set clock_period 941
