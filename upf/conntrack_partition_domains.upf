# one switched domain
create_power_domain PD_TRK -elements {.}

# no level shifters, same voltage
set_level_shifter no_shift_trk -domain PD_TRK -applies_to both -no_shift
