# --------------------------------------------------------------------------
# libraries.tcl
# Technology, cell and macro libraries
# --------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM

proc read_libraries_lef {} {
  global lef_dir lef_vts macro_masters block_masters block_dir
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt $lef_vts {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
  foreach master $block_masters {
    read_lef $block_dir($master)/$master.lef
  }
}

# Standard cells come first, since the first library sets the units
proc read_libraries_liberty {corner} {
  global lib_dir lib_vts macro_masters block_masters block_dir
  foreach vt $lib_vts {
    set tag ${vt}VT
    read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }

  # The memories ship one typical view, which serves every corner
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
  foreach master $block_masters {
    read_liberty $block_dir($master)/${master}_[corner_name $corner].lib
  }
}

# Names of the corners in the views of hardened blocks
proc corner_name {corner} {
  return [dict get {SS slow TT typical FF fast} $corner]
}

# Cells kept out of synthesis stay out of repair too
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
}
