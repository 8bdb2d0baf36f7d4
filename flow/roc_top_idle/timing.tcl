# ---------------------------------------------------------------
# timing.tcl : timing of one ECO stage and corner
# ---------------------------------------------------------------
# The results folder is named STAGE.CORNER, such as patch.fast, and
# the stage's database lies in the ECO's folder beside it. One corner
# a session, as in release 1.0's ECO stage.
source $::env(FLOW_DIR)/roc_top_idle/setup.tcl

lassign [split [file tail $results] .] stage corner
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner"
}
set corner_libs [dict create $corner [dict get $corner_libs $corner]]

set ::clock_tree_built 1
idle_load $::env(IDLE_DIR)/$stage/$block.odb
set_propagated_clock [all_clocks]
top_read_shift_mode
eco_extract $results [list $corner $corner ${corner}_shift $corner]

set rows {}
foreach {mode scene} [list func $corner shift ${corner}_shift] {
  lappend rows [eco_figures $mode $corner -scene $scene]
  puts "eco timing $stage: [eco_format_row [lindex $rows end]]"
}
eco_write_figures $results/timing.tsv $rows

# the patch against release 1.0 after its ECO stage, and the repair
# against the patch
if {$stage eq "patch"} {
  set reference $::env(RELEASE_TIMING)/eco.$corner/timing.tsv
} else {
  set reference [file dirname $results]/patch.$corner/timing.tsv
}
# A miss after the patch is left to the repair stage; after the repair
# it stops the flow.
if {$stage eq "patch"} {
  if {[catch {eco_compare [list $reference] $rows $results/compare.txt} message]} {
    puts "eco timing patch: $message"
  }
} else {
  eco_compare [list $reference] $rows $results/compare.txt
}
