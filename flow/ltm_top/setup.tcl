# SYNTHESIS
set design ltm_top
set rtl_dirs {rtl/top rtl/lane rtl/grid}
set blackboxes {ltm_lane ltm_grid}        ;# hardened, placed from their abstracts
set clock_period 941
