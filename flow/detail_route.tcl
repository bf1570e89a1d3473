source flow/corners.tcl

if {![grt::have_routes]} {
  error "the database has no global routes"
}

set_thread_count $::env(THREADS)
detailed_route -output_drc $reports/drc.rpt -output_maze $reports/maze.log -drc_report_iter_step 5 \
  -verbose 1

source flow/route_report.tcl
