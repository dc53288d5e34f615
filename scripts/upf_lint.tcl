namespace eval upf_lint {
  variable errors 0
  variable objects
  variable options
  variable values

  # options of each command
  array set options {
    upf_version          {}
    create_supply_port   {-direction}
    create_supply_net    {-domain -reuse}
    connect_supply_net   {-ports}
    create_supply_set    {-function -update}
    load_upf             {-scope}
    create_power_domain  {-elements -include_scope -supply -update}
    set_isolation        {-domain -applies_to -clamp_value -isolation_signal -isolation_sense
                          -location -isolation_supply -elements -update}
    use_interface_cell   {-domain -strategy -lib_cells}
    set_level_shifter    {-domain -applies_to -no_shift}
    add_power_state      {-state -update}
    add_port_state       {-state}
    create_pst           {-supplies}
    add_pst_state        {-pst -state}
  }

  variable flags {-reuse -update -include_scope -no_shift}

  proc error_at {command message} {
    variable errors
    puts "ERROR: $command: $message"
    incr errors
  }

  # options as a dict of lists, so that repeated options keep every value
  proc parse {command arguments} {
    variable options
    variable flags
    set parsed [dict create]
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {[string index $word 0] ne "-"} {
        lappend positional $word
      } elseif {[lsearch -exact $options($command) $word] < 0} {
        error_at $command "unknown option $word"
      } elseif {[lsearch -exact $flags $word] >= 0} {
        dict lappend parsed $word 1
      } else {
        incr index
        dict lappend parsed $word [lindex $arguments $index]
      }
    }
    dict set parsed positional $positional
    return $parsed
  }

  proc defined {kind name} {
    variable objects
    return [info exists objects($kind,$name)]
  }

  proc define {kind name {value {}}} {
    variable objects
    set objects($kind,$name) $value
  }

  proc require {command kind name} {
    if {![defined $kind $name]} {
      error_at $command "$kind $name is not defined"
    }
  }

  proc name_of {command parsed} {
    set positional [dict get $parsed positional]
    if {[llength $positional] != 1} {
      error_at $command "expects one name, got '$positional'"
    }
    return [lindex $positional 0]
  }

  proc option {parsed name} {
    if {[dict exists $parsed $name]} {
      return [lindex [dict get $parsed $name] end]
    }
    return {}
  }

  # one proc per command
  proc cmd_upf_version {args} {
    variable values
    set parsed [parse upf_version $args]
    set values(version) [name_of upf_version $parsed]
  }

  proc cmd_create_supply_port {args} {
    set parsed [parse create_supply_port $args]
    define port [name_of create_supply_port $parsed]
  }

  proc cmd_create_supply_net {args} {
    set parsed [parse create_supply_net $args]
    define net [name_of create_supply_net $parsed]
  }

  proc cmd_connect_supply_net {args} {
    variable values
    set parsed [parse connect_supply_net $args]
    set net [name_of connect_supply_net $parsed]
    require connect_supply_net net $net
    foreach port [option $parsed -ports] {
      # a port of a hardened instance is taken from its own abstract
      if {[string first / $port] < 0} {
        require connect_supply_net port $port
      }
      lappend values(connections,$net) $port
    }
  }

  proc cmd_create_supply_set {args} {
    set parsed [parse create_supply_set $args]
    set name [name_of create_supply_set $parsed]
    set functions {}
    if {[dict exists $parsed -function]} {
      foreach function [dict get $parsed -function] {
        lassign $function role net
        if {$role ni {power ground}} {
          error_at create_supply_set "$name has an unknown function $role"
        }
        require create_supply_set net $net
        lappend functions $role
      }
    }
    if {[lsort $functions] ne {ground power}} {
      error_at create_supply_set "$name needs one power and one ground net"
    }
    define supply_set $name
  }

  proc cmd_load_upf {args} {
    variable interpreter
    set parsed [parse load_upf $args]
    set file [name_of load_upf $parsed]
    if {![file exists $file]} {
      error_at load_upf "$file does not exist"
      return
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[catch {$interpreter eval $text} message]} {
      error_at load_upf "$file: $message"
    }
  }

  proc cmd_create_power_domain {args} {
    variable values
    set parsed [parse create_power_domain $args]
    set name [name_of create_power_domain $parsed]
    if {[dict exists $parsed -update]} {
      require create_power_domain domain $name
    } else {
      define domain $name
      set values(elements,$name) [option $parsed -elements]
    }
    set supply [option $parsed -supply]
    if {$supply ne ""} {
      lassign $supply handle set
      if {$handle ne "primary"} {
        error_at create_power_domain "$name uses the handle $handle"
      }
      require create_power_domain supply_set $set
      set values(primary,$name) $set
    }
  }

  proc cmd_set_isolation {args} {
    variable values
    set parsed [parse set_isolation $args]
    set name [name_of set_isolation $parsed]
    set domain [option $parsed -domain]
    require set_isolation domain $domain
    if {[dict exists $parsed -update]} {
      require set_isolation strategy $name
    } else {
      define strategy $name $domain
    }
    set supply [option $parsed -isolation_supply]
    if {$supply ne ""} {
      require set_isolation supply_set $supply
      set values(isolation_supply,$name) $supply
    }
    foreach element [option $parsed -elements] {
      set instance [file dirname $element]
      if {[lsearch -exact $values(elements,$domain) $instance] < 0} {
        error_at set_isolation "$name names $element, which is outside $domain"
      }
      lappend values(isolated,$domain) [file tail $element]
    }
  }

  proc cmd_use_interface_cell {args} {
    set parsed [parse use_interface_cell $args]
    require use_interface_cell domain [option $parsed -domain]
    foreach strategy [option $parsed -strategy] {
      require use_interface_cell strategy $strategy
    }
  }

  proc cmd_set_level_shifter {args} {
    set parsed [parse set_level_shifter $args]
    require set_level_shifter domain [option $parsed -domain]
    define level_shifter [name_of set_level_shifter $parsed]
  }

  proc cmd_add_power_state {args} {
    variable values
    set parsed [parse add_power_state $args]
    set name [name_of add_power_state $parsed]
    if {![defined supply_set $name] && ![defined domain $name]} {
      error_at add_power_state "$name is neither a supply set nor a domain"
    }
    foreach state [dict get $parsed -state] {
      set state_name [lindex $state 0]
      foreach {key value} [lrange $state 1 end] {
        switch -- $key {
          -supply_expr {
            if {![defined supply_set $name]} {
              error_at add_power_state "$name is not a supply set but has -supply_expr"
            }
          }
          -logic_expr {
            # every term is OBJECT == STATE of an object defined before
            foreach {object operator object_state} [regsub -all {&&|\|\|} $value " "] {
              if {$operator ne "==" || ![info exists values(states,$object)]
                  || [lsearch -exact $values(states,$object) $object_state] < 0} {
                error_at add_power_state "$name $state_name uses $object $operator $object_state"
              }
            }
          }
          -simstate {
            if {$value ni {NORMAL CORRUPT CORRUPT_ON_ACTIVITY CORRUPT_STATE_ON_ACTIVITY CORRUPT_STATE_ON_CHANGE CORRUPT_ON_CHANGE NOT_NORMAL}} {
              error_at add_power_state "$name $state_name has simstate $value"
            }
          }
          default {
            error_at add_power_state "$name $state_name has an unknown key $key"
          }
        }
      }
      lappend values(states,$name) $state_name
    }
  }

  proc cmd_add_port_state {args} {
    variable values
    set parsed [parse add_port_state $args]
    set port [name_of add_port_state $parsed]
    require add_port_state port $port
    foreach state [dict get $parsed -state] {
      lappend values(port_states,$port) [lindex $state 0]
    }
  }

  proc cmd_create_pst {args} {
    variable values
    set parsed [parse create_pst $args]
    set name [name_of create_pst $parsed]
    set values(pst,$name) [option $parsed -supplies]
    foreach supply $values(pst,$name) {
      require create_pst port $supply
    }
    define pst $name
  }

  proc cmd_add_pst_state {args} {
    variable values
    set parsed [parse add_pst_state $args]
    set name [name_of add_pst_state $parsed]
    set pst [option $parsed -pst]
    require add_pst_state pst $pst
    set states [option $parsed -state]
    if {[llength $states] != [llength $values(pst,$pst)]} {
      error_at add_pst_state "$name gives [llength $states] states for [llength $values(pst,$pst)] supplies"
      return
    }
    foreach supply $values(pst,$pst) state $states {
      if {![info exists values(port_states,$supply)] || [lsearch -exact $values(port_states,$supply) $state] < 0} {
        error_at add_pst_state "$name uses state $state, which $supply does not have"
      }
    }
  }

  # one file and its checks
  proc check {file} {
    variable errors
    variable objects
    variable values
    variable options
    variable interpreter
    set errors 0
    array unset objects
    array unset values
    set interpreter [interp create -safe]
    foreach command [array names options] {
      interp alias $interpreter $command {} upf_lint::cmd_$command
    }
    cmd_load_upf $file
    interp delete $interpreter

    if {![info exists values(version)] || $values(version) ne "2.1"} {
      error_at upf_version "$file does not declare UPF 2.1"
    }
    foreach key [array names objects domain,*] {
      set domain [lindex [split $key ,] 1]
      if {![info exists values(primary,$domain)]} {
        error_at create_power_domain "$domain has no primary supply"
      }
      if {![info exists values(states,$domain)]} {
        error_at add_power_state "$domain has no power states"
      }
    }
    foreach key [array names objects strategy,*] {
      set strategy [lindex [split $key ,] 1]
      if {![info exists values(isolation_supply,$strategy)]} {
        error_at set_isolation "$strategy has no isolation supply"
      }
    }
    foreach key [array names objects port,*] {
      set port [lindex [split $key ,] 1]
      if {![info exists values(connections,$port)] || [lsearch -exact $values(connections,$port) $port] < 0} {
        error_at connect_supply_net "supply port $port is not connected to its net"
      }
    }
    puts "$file: [llength [array names objects domain,*]] domains,\
      [llength [array names objects strategy,*]] isolation strategies,\
      [llength [array names objects supply_set,*]] supply sets, [llength [array names objects pst,*]] power state tables"
    return $errors
  }

  # ports isolated in one domain
  proc isolated_ports {domain} {
    variable values
    if {[info exists values(isolated,$domain)]} {
      return [lsort -unique $values(isolated,$domain)]
    }
    return {}
  }

  proc domains {} {
    variable objects
    set names {}
    foreach key [array names objects domain,*] {
      lappend names [lindex [split $key ,] 1]
    }
    return [lsort $names]
  }
}
