source flow/corners.tcl

if {![grt::have_routes]} {
  error "the database has no global routes"
}

set_thread_count $::env(THREADS)
detailed_route -output_drc $reports/drc.rpt -output_maze $reports/maze.log -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $reports/antenna.rpt
write_db $::env(OUTPUT)

set violations 0
if {[file exists $reports/drc.rpt]} {
  set violations [regexp -all {violation type} [exec cat $reports/drc.rpt]]
}
set file [open $reports/drc_count.txt w]
puts $file "violations $violations"
close $file
puts [exec cat $reports/drc_count.txt]
