# ---------------------------------------------------------------
# eco_timing.tcl : roc_partition timing of one stage and corner
# ---------------------------------------------------------------
# The results folder is named STAGE.CORNER, such as route.fast. One
# corner is loaded a session, as sign-off times it.
source $::env(FLOW_DIR)/roc_partition/setup.tcl

lassign [split [file tail $results] .] stage corner
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner"
}
set corner_libs [dict create $corner [dict get $corner_libs $corner]]

flow_read_kit
read_db $build_dir/$block/$stage/$block.odb
set ::clock_tree_built 1
flow_read_constraints
eco_extract $results [list $corner $corner]

set rows {}
foreach mode [list {*}$function_modes shift] {
  flow_read_mode $mode
  lappend rows [eco_figures $mode $corner]
  puts "eco timing $stage: [eco_format_row [lindex $rows end]]"
}
eco_write_figures $results/timing.tsv $rows

# after the change, side by side with the routed database
if {$stage eq "eco"} {
  eco_compare [list [file dirname $results]/route.$corner/timing.tsv] $rows $results/compare.txt
}
