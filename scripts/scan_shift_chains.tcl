lassign $argv block chain_file partition_chain_file
set design $block
source flow/$block/setup.tcl

proc read_chains {file} {
  set lengths {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 4} {
      lassign $line scan_in scan_out clock flops
      dict set lengths "$scan_in $scan_out" $flops
    }
  }
  close $channel
  return $lengths
}

proc port_bit {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

# chains of this level
set lengths [read_chains $chain_file]
set level_flops 0
foreach chain $scan_chains {
  lassign $chain scan_in scan_out
  if {![dict exists $lengths "$scan_in $scan_out"]} {
    puts stderr "scan_shift: FAIL chain $scan_in -> $scan_out is not in $chain_file"
    exit 1
  }
  set index [port_bit $scan_in]
  puts "+name_$index=$scan_in/$scan_out"
  puts "+length_$index=[dict get $lengths "$scan_in $scan_out"]"
  incr level_flops [dict get $lengths "$scan_in $scan_out"]
}
puts "+level_flops=$level_flops"

# chains through a hardened block take its own chain length
if {[llength $scan_passages] > 0} {
  set block_lengths [read_chains $partition_chain_file]
  foreach passage $scan_passages {
    lassign $passage scan_in inner_in inner_out scan_out
    set key "[file tail $inner_in] [file tail $inner_out]"
    if {![dict exists $block_lengths $key]} {
      puts stderr "scan_shift: FAIL chain $key of [file dirname $inner_in] is not in $partition_chain_file"
      exit 1
    }
    set index [port_bit $scan_in]
    puts "+name_$index=$scan_in/[file dirname $inner_in]/$scan_out"
    puts "+length_$index=[dict get $block_lengths $key]"
  }
}
