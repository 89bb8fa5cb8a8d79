# One corner a session, because with several loaded the fast view takes the
# slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/corners.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(BUILD)/final.odb
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)/views/timing_model.sdc

# parasitics on every net that has a load
set annotation $::env(BUILD)/reports/handoff_annotation_$corner.rpt
report_parasitic_annotation -report_unannotated > $annotation
set report [open $annotation]
set lines [split [read $report] \n]
close $report
if {[lsearch -regexp $lines {^Found [0-9]+ unannotated drivers}] < 0} {
  error "$annotation holds no annotation count"
}
set block [ord::get_db_block]
set bare {}
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set term [$block findITerm $name]
  if {$term eq "NULL"} {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL"} {
    error "unannotated driver $name is neither a pin nor a port"
  }
  set net [$term getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  error "[llength $bare] drivers with loads have no parasitics in $::env(VIEW_SPEF): [lrange $bare 0 9]"
}

set liberty $::env(VIEW_LIBERTY)
write_timing_model -library_name ssn_tile_$corner -cell_name ssn_tile $liberty

set view [open $liberty]
set text [read $view]
close $view
set view [open $liberty w]
puts $view "/* timing view of ssn_tile at [string toupper $corner], written by make handoff (flow/handoff_liberty.tcl) */"
puts -nonewline $view $text
close $view
