# ---------------------------------------------------------------
# eco_timing.tcl : roc_top timing of one stage and corner
# ---------------------------------------------------------------
# The results folder is named STAGE.CORNER, such as route.fast. With
# both corners loaded, a generated clock's latency would mix them, so
# a session holds one corner and its three modes.
source $::env(FLOW_DIR)/roc_top/setup.tcl

lassign [split [file tail $results] .] stage corner
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner"
}
set corner_libs [dict create $corner [dict get $corner_libs $corner]]

set ::clock_tree_built 1
top_load_stage $stage
set_propagated_clock [all_clocks]
top_read_other_modes
eco_extract $results [list $corner $corner ${corner}_func $corner ${corner}_shift $corner]

set rows {}
foreach {mode scene} [list func ${corner}_func func160 $corner shift ${corner}_shift] {
  lappend rows [eco_figures $mode $corner -scene $scene]
  puts "eco timing $stage: [eco_format_row [lindex $rows end]]"
}
eco_write_figures $results/timing.tsv $rows

# after the change, side by side with the routed database
if {$stage eq "eco"} {
  eco_compare [list [file dirname $results]/route.$corner/timing.tsv] $rows $results/compare.txt
}
