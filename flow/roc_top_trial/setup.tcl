# ---------------------------------------------------------------
# setup.tcl : metal-only trial on release 2.0's routed roc_top
# ---------------------------------------------------------------
source $::env(FLOW_DIR)/roc_top/setup.tcl

# Liberty's default_max_fanout; the flow repairs to one less
set trial_load_limit [top_setting TRIAL_LOAD_LIMIT 8]
set trial_groups     u_spare_q0_*
set trial_registers  u_framer_slice0.lane_data*

proc trial_load {database} {
  define_corners {*}[dict keys $::corner_libs]
  dict for {corner libs} $::corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
  read_db $database
  set_mode func
  flow_read_constraints
}

proc trial_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the database"
  }
  return $inst
}

proc trial_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the database"
  }
  return $net
}

proc trial_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc trial_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc trial_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

proc trial_wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [ord::dbu_to_microns [$wire getLength]]
}

# tab-separated file with a header line, as a list of dicts
proc trial_read_table {file} {
  if {![file exists $file]} {
    error "no table $file"
  }
  set channel [open $file r]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set columns [split [lindex $lines 0] \t]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set values [split $line \t]
    if {[llength $values] != [llength $columns]} {
      error "unread line in $file: $line"
    }
    set row [dict create]
    foreach column $columns value $values {
      dict set row $column $value
    }
    lappend rows $row
  }
  if {[llength $rows] == 0} {
    error "table $file has no rows"
  }
  return $rows
}
