# ports spread along one edge
proc spread_pins {names edge from to layer} {
  set die [[ord::get_db_block] getDieArea]
  set die_top [ord::dbu_to_microns [$die yMax]]
  set die_right [ord::dbu_to_microns [$die xMax]]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set length [expr {4 * $width}]
  set count [llength $names]
  set step [expr {($to - $from) / double(max(1, $count))}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      top    { set location [list $along $die_top] }
      bottom { set location [list $along 0] }
      left   { set location [list 0 $along] }
      right  { set location [list $die_right $along] }
    }
    set size [expr {$edge in {top bottom} ? [list $width $length] : [list $length $width]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
