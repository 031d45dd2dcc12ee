# TREE
# The tree is estimated and built on M5. The partition may spend 290 ps from its clk pin to the latest sink.
set hold_margin 10
set_wire_rc -clock -layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable \
  -apply_ndr none -dont_use_dummy_load
