# --------------------------------------------------------------------------
# eco.tcl
# Small edits on a saved top stage
# --------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

# The stage to start from and a script of edits, such as insert_buffer or
# size_cell lines
set from  [env_or PNR_ECO_FROM place]
set edits [env_or PNR_ECO_EDITS ""]

read_libraries_liberty SS
load_stage $from
read_sdc $sdc_file
source $flow_dir/common/rc.tcl
set_flow_dont_use

if {$edits ne ""} {
  source $edits
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage eco
save_stage eco
