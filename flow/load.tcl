# ==================================================================
# load.tcl
# Kit files and stage databases for every stage
# ==================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    build/ipred

suppress_message STA 1212

# ------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------

proc read_kit_lefs {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x64.lef
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
}

# Slow corner for setup, fast corner for hold, typical for clock slew.
# RVT is read only for the clock-gate wrapper's ICG and the port driver
# model.
proc read_kit_liberty {{corners {slow fast}}} {
  global platform_dir
  set lib_dir $platform_dir/lib/NLDM
  set processes {slow SS fast FF typical TT}
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get $processes $corner]
    foreach vt {LVT SLVT} {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
      }
    }
    foreach group {INVBUF SEQ} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_RVT_${process}_nldm_*.lib*]
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
  }
}

# Cells barred from mapping and repair: the platform's weak drives,
# the scan flops and gates that the flow places itself, the flop
# without a scan twin, and the RVT cells
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
}

proc read_flow_constraints {} {
  global platform_dir
  read_sdc flow/ipred_func.sdc

  # The flow times scan_en both ways, so that shift paths get hold repair
  unset_case_analysis [get_ports scan_en]

  source $platform_dir/setRC.tcl

  # Clock wires are estimated on M5, the lowest layer of the clock
  # rule, and not at the platform's 51 ohm/um. The tree stage sets the
  # tree layers for its own nets.
  set_wire_rc -clock -layer M5
}

# ------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------

proc load_stage {stage} {
  global build_dir
  read_kit_liberty
  read_db $build_dir/$stage/ipred.odb
  read_flow_constraints
  set_flow_dont_use
}

proc save_stage {stage} {
  global build_dir
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/ipred.odb
}
