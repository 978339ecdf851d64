# Cell area and connected signal pins in each 10 x 10 um bin of a placed or
# routed database, one line a bin: "column,row area_share pins". Taps, fill
# and decap are left out. Inputs: DB, OUT.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin 10.0
array set area {}
array set pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match TAP* $name] || [string match FILL* $name] || [string match DECAP* $name]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set key "[expr {int($x / $bin)}],[expr {int($y / $bin)}]"
  if {![info exists area($key)]} {
    set area($key) 0.0
    set pins($key) 0
  }
  set area($key) [expr {$area($key) + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  foreach pin [$inst getITerms] {
    if {([$pin isInputSignal] || [$pin isOutputSignal]) && [$pin getNet] ne "NULL"} {
      incr pins($key)
    }
  }
}
set out [open $::env(OUT) w]
foreach key [lsort [array names area]] {
  puts $out "$key [format %.3f [expr {$area($key) / ($bin * $bin)}]] $pins($key)"
}
close $out
