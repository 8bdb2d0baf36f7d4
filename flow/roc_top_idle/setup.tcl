# ---------------------------------------------------------------
# setup.tcl : release 1.1 ECO on the released roc_top
# ---------------------------------------------------------------
source $::env(FLOW_DIR)/roc_top/setup.tcl

# The stages of this ECO read the database that the previous one
# wrote, the first of them release 1.0's database after its ECO stage.
proc idle_load {database} {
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

# net of the database under a name of the netlist
proc idle_find_net {name} {
  set net [[ord::get_db_block] findNet [string trimleft $name \\]]
  if {$net eq "NULL"} {
    error "no net $name in the database"
  }
  return $net
}

proc idle_find_inst {name} {
  set inst [[ord::get_db_block] findInst [string trimleft $name \\]]
  if {$inst eq "NULL"} {
    error "no cell $name in the database"
  }
  return $inst
}
