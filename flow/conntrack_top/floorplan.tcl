lassign [core_box] core_left core_bottom core_right core_top
set die_width [lindex $die_area 2]
set die_height [lindex $die_area 3]
set middle [expr {$die_width / 2}]

# partitions: one row between the strips, west to east by index
set partitions [instances_of_master conntrack_partition]
lassign [master_size conntrack_partition] partition_width partition_height
set count [llength $partitions]
set row_width [expr {$count * $partition_width + ($count - 1) * $partition_gap}]
set pitch [expr {$partition_width + $partition_gap}]
set row_left [expr {0.048 * round(($die_width - $row_width) / 2 / 0.048)}]
set row_bottom [expr {$core_bottom + $south_strip}]
set index 0
foreach partition $partitions {
  place_macro -macro_name [$partition getName] -location [list [expr {$row_left + $index * $pitch}] $row_bottom] \
    -orientation R0
  incr index
}
set north_strip_bottom [expr {$row_bottom + $partition_height}]
puts "floorplan: $count partitions from x [format %.2f $row_left], north strip [format %.2f [expr {$core_top - $north_strip_bottom}]] um"

# pins: descriptors and clock north centre, verdicts south centre, evictions
# east and control west, each on the strip of its logic
set vertical [lindex $pin_layers 1]
set horizontal [lindex $pin_layers 0]
spread_pins clk_core top [expr {$middle - 0.2}] [expr {$middle + 0.2}] $vertical
spread_pins [lsort -dictionary [port_names {desc0_valid desc0_ready desc0_data*}]] top \
  [expr {$middle - 200}] [expr {$middle - 2}] $vertical
spread_pins [lsort -dictionary [port_names {desc1_valid desc1_ready desc1_data*}]] top \
  [expr {$middle + 2}] [expr {$middle + 200}] $vertical
spread_pins [lsort -dictionary [port_names {verdict0_*}]] bottom [expr {$middle - 30}] [expr {$middle - 2}] $vertical
spread_pins [lsort -dictionary [port_names {verdict1_*}]] bottom [expr {$middle + 2}] [expr {$middle + 30}] $vertical
spread_pins [lsort -dictionary [port_names {evict_*}]] right [expr {$core_bottom + 1}] [expr {$row_bottom - 1}] $horizontal
spread_pins [lsort -dictionary [port_names {hclk hresetn ahb_* irq_alarm}]] left \
  [expr {$north_strip_bottom + 1}] [expr {$core_top - 1}] $horizontal
spread_pins [lsort -dictionary [port_names {rst_core_n pwr_trk_en pwr_trk_good scan_en test_mode scan_in* scan_out*}]] left \
  [expr {$core_bottom + 1}] [expr {$row_bottom - 1}] $horizontal
