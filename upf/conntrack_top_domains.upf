create_power_domain PD_TOP -elements {.}

foreach partition {0 1 2 3 4 5 6 7} {
  create_power_domain PD_TRK_$partition -elements [list u_partition_$partition]

  # The clamps are in the RTL, AND gates of the kit beside the partition, so
  # the strategies describe them and nothing is inserted. Each partition has
  # two groups, req_credit in the north strip and the rest in the south strip,
  # each with the enable of its own slice, which is low while isolated.
  set_isolation iso_north_$partition -domain PD_TRK_$partition \
    -applies_to outputs -clamp_value 0 -location parent \
    -isolation_signal u_request_slice_$partition/clamp_enable -isolation_sense low
  set_isolation iso_south_$partition -domain PD_TRK_$partition \
    -applies_to outputs -clamp_value 0 -location parent \
    -isolation_signal u_return_slice_$partition/clamp_enable -isolation_sense low
  use_interface_cell -domain PD_TRK_$partition \
    -strategy [list iso_north_$partition iso_south_$partition] \
    -lib_cells {AND2x2_ASAP7_75t_R} clamp_and_$partition

  # VDD and VDD_TRK have the same voltage
  set_level_shifter no_shift_$partition -domain PD_TRK_$partition -applies_to both -no_shift
}
