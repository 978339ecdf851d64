set design depth_convert
set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set threads $::env(NUM_CORES)

# CELL LIBRARIES
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

proc cell_libraries {corner flavours} {
  set files {}
  foreach flavour $flavours {
    foreach {group date} $::library_dates {
      set file $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib
      if {![file exists $file]} {
        set file $file.gz
      }
      lappend files $file
    }
  }
  return $files
}

set macro_masters {fakeram_256x128 fakeram_256x64}
set macro_libraries [lmap macro $macro_masters {set _ $platform/lib/NLDM/$macro.lib}]
set macro_lefs [lmap macro $macro_masters {set _ $platform/lef/$macro.lef}]

# Flops and clock buffers are LVT, SLVT is kept for timing repair, and RVT
# is read only for the port driver model.
set base_flavour LVT
set fast_flavour SLVT
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* *_ASAP7_75t_R}

# PHYSICAL VIEWS
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# Fill and decap of both flavours, largest first. Gaps beside SLVT cells
# take SLVT fill, so the implant stays continuous along the rows.
set fill_cells {}
foreach flavour {L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$flavour
  }
}

# ROUTING LAYERS
# M8 and M9 carry the power grid alone.
set signal_layers M2-M7
set clock_layers M4-M7

# Layers and adjustments of every global route, full or incremental: M2 to
# M4 at the placer's 0.25, M5 to M7 at 0.10 for the detours around the
# macro row (reasons in global_route.tcl).
proc global_route_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment M2-M4 0.25
  set_global_routing_layer_adjustment M5-M7 0.10
}

# TIMING VIEWS
proc read_timing_views {corners} {
  source $::platform/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [cell_libraries $corner [list $::base_flavour $::fast_flavour]] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner \
        $::platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
    foreach file $::macro_libraries {
      read_liberty -corner $corner $file
    }
  }
}

proc read_parasitic_estimates {} {
  source $::platform/setRC.tcl
  # The platform's clock wire is 2.7 times as resistive as M5, where the
  # clock tree is routed.
  set_wire_rc -clock -layer M5
}

# CONSTRAINTS ON PARASITICS
# The SDC picks the register nearest the mean clock arrival as the reference
# of its port budgets when it is read, so the clock wires' parasitics must
# be in place by then, as in sign-off, which reads its extraction first.
# Read before them, the ECO stage picked a register whose early arrival at
# SS was 38 ps later than that of sign-off's (runs, Vt swap after routing).
# The parasitics are read or estimated again after the SDC, so that the
# port nets take its loads.
proc read_sdc_on_parasitics {sdc parasitics} {
  uplevel 1 $parasitics
  read_sdc $sdc
  uplevel 1 $parasitics
}
