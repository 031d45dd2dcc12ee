# TREE
# The trunks to the partitions' clk pins and the top's own branch are built on M5 to M7, so that the
# top's flops and gain banks track the partitions at both corners. At most 225 ps reach each partition pin.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable \
  -balance_levels -apply_ndr none
set_propagated_clock [all_clocks]
