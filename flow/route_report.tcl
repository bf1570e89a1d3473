check_antennas -report_file $reports/antenna.rpt
write_db $::env(OUTPUT)

# router markers
set violations 0
if {[file exists $reports/drc.rpt]} {
  set violations [regexp -all {violation type} [exec cat $reports/drc.rpt]]
}
set file [open $reports/drc_count.txt w]
puts $file "violations $violations"
close $file
puts [exec cat $reports/drc_count.txt]
