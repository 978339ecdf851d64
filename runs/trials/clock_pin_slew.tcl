# Worst slew at every register clock pin against 60 ps, one corner, on a routed
# database and its extraction. From the checkout, flow env set:
# DB=<odb> SPEF=<spef> CORNER=TT openroad -no_init -exit runs/trials/clock_pin_slew.tcl
source flow/setup.tcl
read_db $::env(DB)
read_timing_views $::env(CORNER)
set ::clock_tree_built 1
proc rp {} { read_spef $::env(SPEF) }
read_sdc_on_parasitics constraints/depth_convert_func.sdc rp
set worst 0; set wp ""; set over 0; set n 0
foreach pin [all_registers -clock_pins] {
  set s [get_property $pin slew_max]
  incr n
  if {$s > $worst} { set worst $s; set wp [get_full_name $pin] }
  if {$s > 60} { incr over }
}
puts [format "register clock pins %d, worst slew %.1f ps at %s, %d over 60 ps (%s)" $n $worst $wp $over $::env(CORNER)]
