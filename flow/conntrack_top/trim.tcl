source flow/conntrack_top/eco_route.tcl
source flow/conntrack_top/regions.tcl

# scan inputs short of hold get buffers of their own; top-22e's hold repair left -43.2 ps at
# u_alarm_sender.last_bucket[25]/SI, between the north strip's clock groups of two spine quarters,
# with 947 ps of setup slack. HB4xp67 takes about 34 ps at the fast corner and 80 ps at the slow one
set rewired_nets [pad_scan_hold 10.0 200.0 [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] 30.0 90.0]

# then signal nets over 300 ps at a load on the extraction get a second driver (sign-off allows
# 320 ps); top-22e's last repair left 383 ps at the scan enables of 82 return-queue registers,
# whose 68-load net its repair had buffered on estimates
set rewired_nets [dict merge $rewired_nets [split_slow_signal_nets 300.0]]

join_unit_regions
