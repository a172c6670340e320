# --------------------------------------------------------------------------
# track_check.tcl
# Route test nets over the slice abstract on M6
# --------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set abstract     $::env(TRACK_LEF)
set out_dir      $::env(TRACK_OUT)
set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 4}]
file mkdir $out_dir

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $abstract

# --------------------------------------------------------------------------
# Test die
# --------------------------------------------------------------------------

# One slice with 10.24 um either side, and a net between two M6 pins at the
# die's west and east edges on every 16th reserved track. The slice stands
# at a height that keeps its tracks on the die's M6 grid.
set master     [[ord::get_db] findMaster ctt_slice]
set dbu        1000
set side       10240
set base_y     12288
set slice_w    [$master getWidth]
set slice_h    [$master getHeight]
set die_w      [expr {2 * $side + $slice_w}]
set die_h      [expr {2 * $base_y + $slice_h}]
set reserved   {}
for {set y [expr {$base_y + 16 + 192}]} {$y < $base_y + $slice_h - 192} {incr y [expr {16 * 192}]} {
  lappend reserved $y
}

set def [open $out_dir/across.def w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN track_check ;"
puts $def "UNITS DISTANCE MICRONS $dbu ;\nDIEAREA ( 0 0 ) ( $die_w $die_h ) ;"
puts $def "COMPONENTS 1 ;\n    - u_slice ctt_slice + FIXED ( $side $base_y ) N ;\nEND COMPONENTS"
puts $def "PINS [expr {2 * [llength $reserved]}] ;"
set index 0
foreach y $reserved {
  puts $def "    - west_$index + NET track_$index + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( -16 -16 ) ( 16 16 ) + PLACED ( 16 $y ) N ;"
  puts $def "    - east_$index + NET track_$index + DIRECTION OUTPUT + USE SIGNAL + LAYER M6 ( -16 -16 ) ( 16 16 ) + PLACED ( [expr {$die_w - 16}] $y ) N ;"
  incr index
}
puts $def "END PINS\nNETS [llength $reserved] ;"
for {set i 0} {$i < [llength $reserved]} {incr i} {
  puts $def "    - track_$i ( PIN west_$i ) ( PIN east_$i ) ;"
}
puts $def "END NETS\nEND DESIGN"
close $def
read_def $out_dir/across.def
source $platform_dir/openRoad/make_tracks.tcl

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------

set_routing_layers -signal M2-M7
global_route -guide_file $out_dir/across.guide
detailed_route -output_drc $out_dir/drc.rpt
write_def $out_dir/routed.def

# --------------------------------------------------------------------------
# Wires over the slice
# --------------------------------------------------------------------------

# A net passes when one M6 segment of it spans the slice's width
set slice_x0 $side
set slice_x1 [expr {$side + $slice_w}]
set across   {}
set stream [open $out_dir/routed.def r]
set net ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*-\s+(track_\d+)} $line -> name]} {
    set net $name
  }
  if {$net ne "" && [regexp {M6 \( (\d+) (\d+) \) \( (\d+) \* \)} $line -> x0 y x1]} {
    if {min($x0, $x1) <= $slice_x0 && max($x0, $x1) >= $slice_x1} {
      dict set across $net $y
    }
  }
}
close $stream
set markers 0
if {[file exists $out_dir/drc.rpt]} {
  set markers [llength [regexp -all -inline {violation type} [read [open $out_dir/drc.rpt]]]]
}
set crossed [dict size $across]
puts "tracks: $crossed of [llength $reserved] nets cross the slice on one M6 track, $markers router markers"
if {$crossed != [llength $reserved] || $markers != 0} {
  puts "tracks: FAIL"
  exit 1
}
puts "tracks: PASS"
