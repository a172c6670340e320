# --------------------------------------------------------------------------
# flat_reference.tcl
# The register that the flat constraints take as the core clock's reference
# --------------------------------------------------------------------------

# Run from the project's root by make flat-reference, one mode and corner a
# session, on the same inputs as make flat-timing. The top's port delays
# count from the register whose clock arrival lies nearest the mean arrival
# of all registers (the sign-off procedure at_mean_arrival). Over some 27,000
# registers the nearest lie within femtoseconds of the mean, so a small
# change of any clock arrival can move the choice to another slice, and
# with it the common-path credit of every path that ends on a top output
# port. This report lists the mean and the five registers nearest to it.

set ::env(FLAT_LOAD_ONLY) 1
source [file dirname [info script]]/flat_timing.tcl

set clock [env_or FLAT_REFERENCE_CLOCK clk_core]
set found [::clock_arrival::sinks $clock]
if {![dict size $found]} {
  puts "flat-reference: no register arrival of $clock"
  exit 2
}
set stream [open $out_dir/reference_$clock.txt w]
dict for {corner pins} $found {
  set mean [::clock_arrival::mean $pins]
  puts $stream [format "mean %s %.6f ps over %d registers" $clock $mean [dict size $pins]]
  set ranked {}
  dict for {pin time} $pins {
    lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $time]
  }
  foreach row [lrange [lsort -real -index 0 [lsort -index 1 $ranked]] 0 4] {
    lassign $row off name time
    puts $stream [format "near %.6f ps off, arrival %.6f ps, %s" $off $time $name]
  }
}
close $stream
puts "flat-reference: $out_dir/reference_$clock.txt"
exit 0
