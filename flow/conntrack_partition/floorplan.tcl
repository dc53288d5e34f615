lassign [core_box] core_left core_bottom core_right core_top

# way macros in facing pairs
set ways [instances_of_master fakeram_256x128]
lassign [master_size fakeram_256x128] way_width way_height
set pairs [expr {[llength $ways] / 2}]
set channel [expr {($core_right - $core_left - [llength $ways] * $way_width) / $pairs}]
set pair_pitch [expr {2 * $way_width + $channel}]
set row_bottom [expr {$core_bottom + $south_band}]
set pair 0
foreach {west east} $ways {
  set west_x [expr {$core_left + $pair * $pair_pitch}]
  set east_x [expr {$west_x + $way_width + $channel}]
  place_macro -macro_name [$west getName] -location [list $west_x $row_bottom] -orientation MY
  place_macro -macro_name [$east getName] -location [list $east_x $row_bottom] -orientation R0
  incr pair
}
puts "floorplan: [llength $ways] way macros, channel [format %.2f $channel] um"

# counter macro, south-west corner
set counter [instances_of_master fakeram7_256x32]
lassign [master_size fakeram7_256x32] counter_width counter_height
place_macro -macro_name [$counter getName] -location [list $core_left $core_bottom] -orientation MY

# pin placement
set die_width [lindex $die_area 2]
set middle [expr {$die_width / 2}]
set pin_layer [lindex $pin_layers 1]
spread_pins clk_core top [expr {$middle - 0.2}] [expr {$middle + 0.2}] $pin_layer
spread_pins [lsort -dictionary [port_names {req0_valid req0_data*}]] top 2 [expr {$middle - 16}] $pin_layer
spread_pins [lsort -dictionary [port_names {rst_trk_n req_credit scan_en test_mode scan_in cfg_age_limit*}]] \
  top [expr {$middle - 15}] [expr {$middle - 1}] $pin_layer
spread_pins [lsort -dictionary [port_names {cfg_sweep_interval* cfg_alarm_threshold*}]] \
  top [expr {$middle + 1}] [expr {$middle + 15}] $pin_layer
spread_pins [lsort -dictionary [port_names {req1_valid req1_data*}]] top [expr {$middle + 16}] [expr {$die_width - 2}] $pin_layer

# south pins east of the counter
set south_start [expr {$core_left + $counter_width + 2}]
spread_pins [lsort -dictionary [port_names {alarm_* idle scan_out verdict_*}]] \
  bottom $south_start [expr {$middle - 10}] $pin_layer
spread_pins [lsort -dictionary [port_names {evict_*}]] bottom [expr {$middle - 8}] [expr {$die_width - 2}] $pin_layer
