source flow/lib/kit.tcl

set level $::env(LEVEL)
set errors 0

proc fail {message} {
  global errors
  puts "ERROR: $message"
  incr errors
}

foreach lef [kit_lefs] {
  read_lef $lef
}
foreach lib [kit_libs TT] {
  read_liberty $lib
}

# link the top flat with the partition netlist, so that partition outputs can be followed to the
# clamps
read_verilog $::env(PARTITION_NETLIST)
if {$level eq "conntrack_top"} {
  read_verilog $::env(TOP_NETLIST)
}
link_design $level
set block [ord::get_db_block]

# domains and strategies from OpenROAD's reader
read_upf -file upf/${level}_domains.upf

# domain elements exist
set domain_elements [dict create]
foreach domain [$block getPowerDomains] {
  dict set domain_elements [$domain getName] [$domain getElements]
}
foreach {domain elements} $domain_elements {
  foreach element $elements {
    if {$element eq "."} {
      continue
    }
    set found 0
    foreach inst [$block getInsts] {
      if {[string first "$element/" [$inst getName]] == 0} {
        set found 1
        break
      }
    }
    if {!$found} {
      fail "domain $domain names $element, which holds no instance"
    }
  }
}

# isolation signals by domain
set strategy_signals [dict create]
foreach strategy [$block getIsolations] {
  set signal [string map {/ .} [$strategy getIsolationSignal]]
  dict lappend strategy_signals [[$strategy getPowerDomain] getName] $signal
  if {[$block findNet $signal] eq "NULL"} {
    fail "isolation signal $signal of [$strategy getName] is not a net of the netlist"
  }
  if {[$strategy getClampValue] ne "0" || [$strategy getIsolationSense] ne "low"} {
    fail "[$strategy getName] is not an AND clamp to 0 with an enable active low"
  }
}

# clamp enable behind placement buffers
proc unbuffered {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

# a partition output read outside must reach only the A input of clamp AND gates, since a buffer
# before the clamp floats while the partition is off and counts as a missing clamp
proc check_partition {domain element signals} {
  global block
  set prefix "$element/"
  set clamps [dict create]
  set bits 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set outside {}
      foreach load [$net getITerms] {
        if {[string first $prefix [[$load getInst] getName]] != 0} {
          lappend outside $load
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        fail "[$net getName] leaves $element for a top port without a clamp"
      }
      if {[llength $outside] == 0} {
        continue
      }
      incr bits
      foreach load $outside {
        set gate [$load getInst]
        set master [[$gate getMaster] getName]
        if {![string match AND2x*_ASAP7_75t_* $master] || [[$load getMTerm] getName] ne "A"} {
          fail "[$net getName] from $element reaches [$gate getName] ($master) without a clamp"
          continue
        }
        set enable [unbuffered [[$gate findITerm B] getNet]]
        dict incr clamps $enable
      }
    }
  }
  foreach {enable count} $clamps {
    if {[lsearch -exact $signals $enable] < 0} {
      fail "$count clamps of $element have the enable $enable, which no strategy of $domain names"
    }
  }
  foreach signal $signals {
    if {![dict exists $clamps $signal]} {
      fail "isolation signal $signal of $domain enables no clamp"
    }
  }
  puts "$element: $bits output bits leave the partition, clamps by enable: $clamps"
}

# partition outputs of every domain
if {$level eq "conntrack_top"} {
  foreach {domain elements} $domain_elements {
    if {[lsearch -exact $elements "."] >= 0} {
      continue
    }
    set signals {}
    if {[dict exists $strategy_signals $domain]} {
      set signals [dict get $strategy_signals $domain]
    }
    foreach element $elements {
      check_partition $domain $element $signals
    }
  }
}

# run the full power intent in a small reader with a safe interpreter, since it uses commands that
# OpenROAD's reader lacks, and check that every name is defined before use
source scripts/upf_lint.tcl
incr errors [upf_lint::check upf/$level.upf]

# strategies against partition outputs
if {$level eq "conntrack_partition"} {
  set output_ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend output_ports [regsub {\[[0-9]+\]$} [$bterm getName] ""]
    }
  }
  set output_ports [lsort -unique $output_ports]
  incr errors [upf_lint::check upf/conntrack_top.upf]
  foreach domain [upf_lint::domains] {
    if {$domain eq "PD_TOP"} {
      continue
    }
    set isolated [upf_lint::isolated_ports $domain]
    if {$isolated ne $output_ports} {
      fail "$domain isolates {$isolated}, the partition's outputs are {$output_ports}"
    }
  }
  puts "partition outputs: $output_ports"
}

if {$errors == 0} {
  puts "UPF-CHECK PASS: $level"
} else {
  puts "UPF-CHECK FAIL: $level, $errors errors"
}
