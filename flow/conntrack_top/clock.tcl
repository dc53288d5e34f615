# clock wires run on M5 and above, not at the platform's average layer
set_wire_rc -clock -layer M5

# The partitions' clock pins are sinks with the insertion delay of their
# views, so the tree clocks their registers with the strips' flops.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels
