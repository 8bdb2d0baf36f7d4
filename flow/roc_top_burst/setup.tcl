# ---------------------------------------------------------------
# setup.tcl : release 2.1 metal-only change on roc_top
# ---------------------------------------------------------------
source $::env(FLOW_DIR)/roc_top/setup.tcl

set burst_load_limit [top_setting BURST_LOAD_LIMIT 8]
set burst_quarters   {0 1 2 3}

proc burst_load {database} {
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

proc burst_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the database"
  }
  return $inst
}

proc burst_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the database"
  }
  return $net
}

proc burst_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc burst_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc burst_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

proc burst_wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [ord::dbu_to_microns [$wire getLength]]
}

# the committed list of spare cells that the change uses
proc burst_used_spares {} {
  set file $::env(SPARES_USED)
  if {![file exists $file]} {
    error "no list of used spare cells $file"
  }
  set channel [open $file r]
  set names {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend names $line
    }
  }
  close $channel
  if {[llength $names] == 0} {
    error "the list $file names no cell"
  }
  return [lsort $names]
}

# tab-separated file with a header line, as a list of dicts
proc burst_read_table {file} {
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
