source flow/setup.tcl
source flow/scan.tcl
suppress_message PPL 70

set out $flow_dir/floorplan
file mkdir $out

# NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_timing_views SS
read_verilog $flow_dir/synth/$design.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
puts "Swapped [swap_scan_flops $block] flops for scan flops"

# OUTLINE
# The core holds the scan netlist and the macros at 48% in a 1.5:1 outline.
# The outline is fixed at RTL freeze to what 48% gave then, so later netlist
# changes no longer move it.
set utilization 0.48
set aspect_ratio 1.5
set frozen_core {253.044 168.750}
set row_height 0.270
set site_width 0.054
set margin 2.16                     ;# die edge to core, keeps pins clear of the straps

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $frozen_core]} {
  lassign $frozen_core core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_height [expr {sqrt($core_area / $aspect_ratio)}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
  set core_width [expr {$core_area / $core_height}]
  set core_width [expr {round($core_width / $site_width) * $site_width}]
}
set core_x $margin
set core_y $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
    $core_width $core_height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# MACRO ROW
# West to east along the south edge: S0 against the west core edge with its
# pins east, channel C0, S1, S2, channel C1, S3, then the plane store with P0
# over P1, pins east. A bank's two macros face each other across their
# channel, and every signal of a bank leaves through the channel mouth at
# the top of the row, under the L2 pins.
set channel 20.0
proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
lassign [macros_of $block fakeram_256x128] s0 s1 s2 s3
lassign [macros_of $block fakeram_256x64] p0 p1
set staging_width 16.72
set staging_height 84.0
set store_height 42.0
set store_gap 1.08                  ;# keeps the lowest P0 pin off P1's M4 obstruction

set x $core_x
place_macro -macro_name $s0 -location [list $x $core_y] -orientation MY
set c0 [list [expr {$x + $staging_width}] [expr {$x + $staging_width + $channel}]]
set x [lindex $c0 1]
place_macro -macro_name $s1 -location [list $x $core_y] -orientation R0
set x [expr {$x + $staging_width}]
place_macro -macro_name $s2 -location [list $x $core_y] -orientation MY
set c1 [list [expr {$x + $staging_width}] [expr {$x + $staging_width + $channel}]]
set x [lindex $c1 1]
place_macro -macro_name $s3 -location [list $x $core_y] -orientation R0
set x [expr {$x + $staging_width}]
place_macro -macro_name $p1 -location [list $x $core_y] -orientation MY
place_macro -macro_name $p0 -location [list $x [expr {$core_y + $store_height + $store_gap}]] -orientation MY
set store_right [expr {$x + $staging_width}]
set macro_top [expr {$core_y + 2 * $store_height + $store_gap}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# MOUTH KEEP-OUTS
# The top of each channel holds its macros' address, enable and clock pins,
# and every one of the mouth's nets turns there. With the landing register,
# the ECO route's last markers all lay in that corner of C1, where the
# placer had packed the wrapper cells against the pins. A placement
# blockage over the top of each channel and the row top above it keeps
# that corner for wires. The tap step cuts rows only around macros, so the
# rows under each blockage are cut here, ahead of it, and get their
# endcaps at the new ends.
# The blockage is soft: the tree builder merges hard blockages that leave
# no room for a buffer between them, and a hard keep-out that touches the
# macros on both sides of a channel joins the whole macro row, channels
# included, into one blockage, out of which the builder moves every tree
# buffer of the channels. The builder skips soft blockages; no cell can
# stand in the keep-out, since its rows are cut.
set north_bottom [expr {$macro_top + 1.0}]
set mouth_depth 4.0
set mouth_rise 2.0
foreach span [list $c0 $c1] {
  lassign $span left right
  lassign [lmap value [list $left [expr {$core_y + $staging_height - $mouth_depth}] \
      $right [expr {$north_bottom + $mouth_rise}]] {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set keep_out [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $keep_out setSoft
  puts "Mouth keep-out at [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}]"

  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1} continue
    if {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
    set row_site [$row getSite]
    set step [$row_site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set name [$row getName]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $origin_x) / $step}]
    set east_start [expr {($x1 - $origin_x + $step - 1) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orient HORIZONTAL $west_sites $step
    }
    if {$east_start < $sites} {
      odb::dbRow_create $block ${name}_east $row_site [expr {$origin_x + $east_start * $step}] $origin_y \
          $orient HORIZONTAL [expr {$sites - $east_start}] $step
    }
  }
}

# TAPS AND HALOS
# Rows stop 1 um short of every macro, which leaves room for the via stacks
# that reach the M4 macro pins. A tap distance of 25 puts taps 50 um apart
# in each row, offset by 25 um in the next, so every well has a tap within
# about 13 um, well inside the 30 um rule.
set halo 1.0
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo

# FENCES
source flow/regions.tcl
set region_of [assign_regions $block]
set members [dict create]
dict for {inst name} $region_of {
  if {![[$inst getMaster] isBlock]} {
    dict lappend members $name $inst
  }
}

# Channels hold their bank's wrapper registers, and later their leaf
# buffers, SRAM clock taps and repair buffers. The mouth needs 1.5 free
# vertical tracks for each net that leaves it.
set fences [dict create]
foreach name {channel0 channel1} span [list $c0 $c1] {
  lassign $span left right
  dict set fences $name [list [expr {$left + $halo}] $core_y [expr {$right - $halo}] [expr {$core_y + $staging_height}]]
}

# The L2 port and the converters over the channel mouths in the north-west,
# the register file, lanes and fit in the north-east, and the sequencer,
# pack converter and plane-store wrapper beside the plane-store pins. The
# strips left between the fences take the gates that serve two regions.
# At about 55% a fence, the placed cells stood at 1,250 signal pins a
# 10 x 10 um bin (median) against 970 on the first floorplan, while the
# east band north of the pass registers held almost none, and detailed
# routing did not converge (plan, Regions). The north-east fence therefore
# runs to the east core edge above the pass registers, and the north-west
# fence is 10 um wider, which puts both near 43% at floorplan.
set east_edge [expr {$core_right - 35.0}]
set northwest_right [expr {$core_x + 100.0}]
set northeast_left [expr {$core_x + 104.0}]
set southeast_left [expr {$store_right + 4.4}]
set southeast_top [expr {$core_y + 82.0}]
dict set fences northwest [list $core_x $north_bottom $northwest_right $core_top]
dict set fences northeast [list $northeast_left $north_bottom $core_right $core_top]
dict set fences southeast [list $southeast_left $core_y $east_edge $southeast_top]

# The pass-through registers sit near mid-height across the east band, just
# below the north-east fence, so that each bit runs straight from its north
# pin to its south pin.
set band_left $east_edge
set pass_height 15.0
set pass_top $north_bottom
set pass_bottom [expr {$pass_top - $pass_height}]
dict set fences pass_stage [list $band_left $pass_bottom $core_right $pass_top]

set fence_fill_limit 0.60
dict for {name box} $fences {
  if {![dict exists $members $name]} {
    error "fence $name has no members"
  }
  set region [make_fence $block $name $box [dict get $members $name]]
  set fill [fence_fill $block $region]
  puts [format "Fence %-10s %s holds %d cells at %.1f%%" $name $box \
      [llength [dict get $members $name]] [expr {100 * $fill}]]
  if {$fill > $fence_fill_limit} {
    error [format "fence %s is %.1f%% full, above %.0f%%" $name [expr {100 * $fill}] [expr {100 * $fence_fill_limit}]]
  }
}
set free 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && ![$inst isFixed]} {
    incr free
  }
}
puts "Fences leave $free cells free"
puts "Pass band region holds [llength [dict get $members pass_stage]] cells"

# CHANNEL MOUTHS
# Nets between a channel's members and the rest of the block leave through
# the mouth on M3, M5 and M7. Straps take their share of M5 and M7.
set vertical_tracks 0.0
foreach {layer pitch strap_share} {M3 0.036 0.0 M5 0.048 0.071 M7 0.064 0.100} {
  set vertical_tracks [expr {$vertical_tracks + (1.0 - $strap_share) * $channel / $pitch}]
}
foreach name {channel0 channel1} {
  set inside [dict create]
  foreach inst [dict get $members $name] {
    dict set inside $inst 1
  }
  set mouth_nets 0
  set seen [dict create]
  foreach inst [dict get $members $name] {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [dict exists $seen $net] || [$net getSigType] ne "SIGNAL"} continue
      dict set seen $net 1
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {![dict exists $inside $other_inst] && ![[$other_inst getMaster] isBlock]} {
          incr mouth_nets
          break
        }
      }
    }
  }
  puts [format "Mouth of %s: %d nets, %.0f free vertical tracks, %.2f a net" $name $mouth_nets \
      $vertical_tracks [expr {$vertical_tracks / max(1, $mouth_nets)}]]
  if {$vertical_tracks < 1.5 * $mouth_nets} {
    error "mouth of $name has fewer than 1.5 tracks a net"
  }
}

# PINS
proc ports_like {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pins of one edge are spread from first to last in bus order, alternating
# between two layers, each pin on a track of its own layer.
set pin_width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set pin_depth 0.2
proc pin_size {layer edge} {
  set width [dict get $::pin_width $layer]
  if {$edge in {north south}} {
    return [list $width $::pin_depth]
  }
  return [list $::pin_depth $width]
}

proc place_edge_pins {names edge layers first last die} {
  lassign $die die_width die_height
  set count [llength $names]
  set step [expr {($last - $first) / max(1, $count - 1)}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [pin_size $layer $edge] \
        -force_to_die_boundary
    incr index
  }
}
set die [list $die_width $die_height]

# L2 on the west edge north of the macro row: read return nearest the row,
# then request, then write.
set l2_reads [concat [ports_like $block l2_rd_valid] [ports_like $block l2_rd_ready] \
    [ports_like $block l2_rd_data*]]
set l2_requests [ports_like $block l2_req_*]
set l2_writes [concat [ports_like $block l2_wr_valid] [ports_like $block l2_wr_ready] \
    [ports_like $block l2_wr_strb*] [ports_like $block l2_wr_data*]]
set l2_all [concat $l2_reads $l2_requests $l2_writes]
place_edge_pins $l2_all west {M4 M6} [expr {$macro_top + 1.0}] [expr {$core_top - 0.5}] $die

# East edge, south to north: barrier ports, then the clock, reset and scan
# pins beside the pass registers, then AXI4-Lite. No pin but the pass bits
# goes on the north or south edge, where stacked instances abut.
place_edge_pins [ports_like $block barrier_*] east {M4 M6} [expr {$core_y + 10.0}] \
    [expr {$pass_bottom - 4.0}] $die
set control_pins [concat clk axi_clk rst_n axi_resetn scan_en [ports_like $block scan_in*] \
    [ports_like $block scan_out*]]
place_edge_pins $control_pins east {M4 M6} [expr {$pass_bottom - 2.0}] [expr {$pass_top + 2.0}] $die
place_edge_pins [ports_like $block s_axi_*] east {M4 M6} [expr {$pass_top + 4.0}] \
    [expr {$core_top - 10.0}] $die

# Pass-through bits leave the south edge at the x where they enter the
# north edge, so stacked instances abut. Four of every seven go on M5 and
# three on M7, which fills both layers to the same width at two tracks a
# pin.
set pass_in [concat [ports_like $block pass_in_data*] [ports_like $block pass_in_ctrl*]]
set pass_out [concat [ports_like $block pass_out_data*] [ports_like $block pass_out_ctrl*]]
set pass_center [expr {($band_left + $core_right) / 2}]
set m5_pitch 0.096
set m7_pitch 0.128
set m5_count [expr {([llength $pass_in] * 4 + 6) / 7}]
set m7_count [expr {[llength $pass_in] - $m5_count}]
set m5_x [expr {$pass_center - ($m5_count - 1) * $m5_pitch / 2}]
set m7_x [expr {$pass_center - ($m7_count - 1) * $m7_pitch / 2}]
set index 0
foreach name_in $pass_in name_out $pass_out {
  if {$index % 7 < 4} {
    set layer M5
    set x $m5_x
    set m5_x [expr {$m5_x + $m5_pitch}]
  } else {
    set layer M7
    set x $m7_x
    set m7_x [expr {$m7_x + $m7_pitch}]
  }
  place_pin -pin_name $name_in -layer $layer -location [list $x $die_height] \
      -pin_size [pin_size $layer north] -force_to_die_boundary
  place_pin -pin_name $name_out -layer $layer -location [list $x 0] \
      -pin_size [pin_size $layer south] -force_to_die_boundary
  incr index
}

# CHECKS AND DATABASE
set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { $bterm getName } else { continue }
}]
if {[llength $unplaced]} {
  error "Ports without a pin: $unplaced"
}
write_db $out/$design.odb
