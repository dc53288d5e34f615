# the second way macro moved half onto the first and off the manufacturing grid
set ways [instances_of_master fakeram_256x128]
lassign [[lindex $ways 0] getLocation] x y
[lindex $ways 1] setPlacementStatus PLACED
[lindex $ways 1] setLocation [expr {$x + 5001}] $y
[lindex $ways 1] setPlacementStatus LOCKED
