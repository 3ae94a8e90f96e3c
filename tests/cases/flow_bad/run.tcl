# Runs the flow's own checks on a saved stage, with the constraints and the edit of one bad case

source [file join flow common.tcl]

load_stage $env(BAD_STAGE)
if {$env(BAD_EDIT) ne ""} { source $env(BAD_EDIT) }
check_macros
check_supplies
check_timing_setup bad_case
puts "bad case: no fault found"
