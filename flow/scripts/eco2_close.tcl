# third session: the second session's repair, and the nets that break an
# antenna rule on the input routed anew. The antenna round in eco1_route.tcl
# sees only the nets that the session routes, since held nets have no pins
# while it runs, so a net left over the limit by an earlier session is
# otherwise held as drawn. Such nets lose their wires after the repair, and
# eco2.tcl routes them anew as nets whose wires were dropped

# antenna nets of the input
set report $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_antennas_in.log
file delete -force $report
set count [check_antennas -report_file $report]
set antenna_nets {}
if {[file exists $report]} {
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net:\s+(\S+)\s*$} $line - name]} {
      lappend antenna_nets $name
    }
  }
  close $file
}
set antenna_nets [lsort -unique $antenna_nets]
if {$count > 0 && [llength $antenna_nets] == 0} {
  error "check_antennas found $count violations and the report $report names no net"
}
puts "nets that break an antenna rule on the input: [llength $antenna_nets]: [join $antenna_nets]"

# repair
source $::env(DSA_ROOT)/flow/scripts/eco2_repair.tcl

# antenna nets routed anew
foreach name $antenna_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "antenna net $name is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
