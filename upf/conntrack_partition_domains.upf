# the whole block sits on the switched rail
create_power_domain PD_TRK -elements {.}

# VDD and VDD_TRK have the same voltage
set_level_shifter no_shift_trk -domain PD_TRK -applies_to both -no_shift
