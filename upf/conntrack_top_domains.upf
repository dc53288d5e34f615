create_power_domain PD_TOP -elements {.}

foreach partition {0 1 2 3 4 5 6 7} {
  create_power_domain PD_TRK_$partition -elements [list u_partition_$partition]

  # the clamps are kit AND gates in the RTL, so the strategies describe them and nothing is
  # inserted; each slice's enable is low while isolated
  set_isolation iso_north_$partition -domain PD_TRK_$partition \
    -applies_to outputs -clamp_value 0 -location parent \
    -isolation_signal u_request_slice_$partition/clamp_enable -isolation_sense low
  set_isolation iso_south_$partition -domain PD_TRK_$partition \
    -applies_to outputs -clamp_value 0 -location parent \
    -isolation_signal u_return_slice_$partition/clamp_enable -isolation_sense low
  use_interface_cell -domain PD_TRK_$partition \
    -strategy [list iso_north_$partition iso_south_$partition] \
    -lib_cells {AND2x2_ASAP7_75t_R} clamp_and_$partition

  # no level shifters, same voltage
  set_level_shifter no_shift_$partition -domain PD_TRK_$partition -applies_to both -no_shift
}
