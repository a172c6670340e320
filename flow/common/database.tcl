# --------------------------------------------------------------------------
# database.tcl
# Stage save and load procedures
# --------------------------------------------------------------------------

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stage_dir {stage} {
  set dir $::build_dir/$stage
  file mkdir $dir
  return $dir
}

# Database for the next stage, DEF for OpenROAD and sign-off
proc save_stage {stage} {
  set dir [stage_dir $stage]
  write_db  $dir/$::design.odb
  write_def $dir/$::design.def
  write_sdc $dir/$::design.sdc
}

proc load_stage {stage} {
  read_db $::build_dir/$stage/$::design.odb
}
