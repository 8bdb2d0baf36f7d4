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

# release is release 1.0's database, the ECO's start
set database [expr {$stage eq "release" ? $::env(START_DB) : "$::env(IDLE_DIR)/$stage/$block.odb"}]
set ::clock_tree_built 1
idle_load $database
set_propagated_clock [all_clocks]
top_read_shift_mode
eco_extract $results [list $corner $corner ${corner}_shift $corner]

set rows {}
foreach {mode scene} [list func $corner shift ${corner}_shift] {
  lappend rows [eco_figures $mode $corner -scene $scene]
  puts "eco timing $stage: [eco_format_row [lindex $rows end]]"
}
eco_write_figures $results/timing.tsv $rows

# worst slack at the lane outputs, against the forwarded clk_word
set channel [open $results/lanes.tsv w]
puts $channel "mode\tcorner\tsetup_ns\thold_ns"
foreach {mode scene} [list func $corner shift ${corner}_shift] {
  set slacks {}
  foreach check {max min} {
    set ends [find_timing_paths -to [get_ports lane_data*] -path_delay $check -scene $scene -sort_by_slack]
    if {[llength $ends] == 0} {
      error "no timed path to the lane outputs in $mode at $corner"
    }
    lappend slacks [format %.4f [expr {[[lindex $ends 0] slack] * 1e9}]]
  }
  puts $channel [join [list $mode $corner {*}$slacks] \t]
  puts "eco timing $stage: lanes $mode $corner setup [lindex $slacks 0] hold [lindex $slacks 1]"
}
close $channel

# the patch against release 1.0 after its ECO stage, and the repair
# against the patch; a miss after the patch is left to the repair
# stage, and after the repair it stops the flow
if {$stage eq "patch"} {
  set reference $::env(RELEASE_TIMING)/eco.$corner/timing.tsv
  if {[catch {eco_compare [list $reference] $rows $results/compare.txt} message]} {
    puts "eco timing patch: $message"
  }
} elseif {$stage eq "eco"} {
  eco_compare [list [file dirname $results]/patch.$corner/timing.tsv] $rows $results/compare.txt
}
