# --------------------------------------------------------------------------
# modes.tcl
# Netlists and mode constraints of one finished level
# --------------------------------------------------------------------------

source [file dirname [info script]]/../$::env(HANDOFF_LEVEL)/setup.tcl

set mode [env_or HANDOFF_MODE func]
set out  [env_or HANDOFF_OUT $build_dir/handoff]
file mkdir $out
read_libraries_liberty SS
load_stage [env_or HANDOFF_STAGE final]

# The constraints as sign-off reads them: scan_en and scan_mode held by
# case analysis, port budgets against the built tree
unset -nocomplain ::env(CTT_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $root_dir/constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $out/${design}_$mode.sdc

if {$mode ne "func"} {
  exit
}

# Netlists without the taps and spacers, as the final stage writes them
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical_masters $out/$design.pg.v
