# liberty of each corner
# the kit ships two SIMPLE_RVT_FF views, and sign-off reads the 211120 one, so every file is named by its release
set corner_releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}

proc corner_libs {corner} {
  global platform_dir corner_releases
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach {group release} $corner_releases {
      lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  return $libs
}

# the SRAM has a typical view only, which serves at every corner under its own derate in the SDC
proc read_corners {corners} {
  global macro_lib
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $macro_lib
  }
}

# worst and total negative slack of each corner, in ps
proc report_corner_slack {file corners} {
  set out [open $file w]
  puts $out [format "%-8s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set row [list $corner]
    foreach side {max min} {
      lappend row [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend row [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $out [format "%-8s %10.1f %10.1f %10.1f %10.1f" {*}$row]
  }
  close $out
}
