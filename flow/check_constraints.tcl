source flow/setup.tcl

set database $::env(CHECK_DB)
read_db $database
read_timing_views SS
set block [ord::get_db_block]
set failures {}
# CONSTRAINTS
# Every STA warning while the SDC is read counts as an error, because a
# name that matches nothing only warns.
set mode $::env(MODE)
utl::teeStringBegin
read_sdc constraints/${design}_$mode.sdc
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {(WARNING|ERROR) STA-\d+} $line]} {
    lappend failures "$mode SDC: $line"
  }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops \
    -generated_clocks
set messages [string trim [utl::teeStringEnd]]
foreach line [lrange [split $messages "\n"] 0 19] {
  lappend failures "$mode check_setup: $line"
}

# VERDICT
foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] constraint checks failed on $database in $mode mode"
}
puts "PASS constraint checks on $database in $mode mode"
