# Stop when a buffer or inverter drives its own input
# Such a cell leaves every register behind it without a clock, and the flow's own timing shows it
# only as registers with no arrival. Seen to fail on route-22's clock tree database.
proc check_buffer_loops {} {
  set loops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL"} continue
    set net [$output getNet]
    if {$net ne "NULL" && $net eq [$input getNet]} {
      lappend loops [$inst getName]
    }
  }
  if {[llength $loops]} {
    error "[llength $loops] cells drive their own input: [lrange $loops 0 9]"
  }
  puts "CHECK no buffer drives its own input"
}
