# lines of the check's table and verdict, also kept in the report file
set report_channel [open $::env(REPORT) w]
proc say {line} {
  global report_channel
  puts $line
  puts $report_channel $line
  flush $report_channel
}
