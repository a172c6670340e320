# --------------------------------------------------------------------------
# macro_access.tcl
# Routing keep-outs that steer the router into macro pins
# --------------------------------------------------------------------------

# The register files' pins are 24 nm squares on M4 at the macro edge, 24 nm
# from the ends of its M4 supply rails. A via dropped from M5 onto such a pin
# breaks spacing to the rails, and the router cannot mend it in place. An
# M5 strip over each pin column leaves only M4 wires from outside.
proc block_macro_pin_columns {layer_name margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pad [expr {round($margin * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set columns {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      dict set columns [$box xMin],[$box xMax] 1
    }
    set inst_box [$inst getBBox]
    foreach column [dict keys $columns] {
      lassign [split $column ,] x_low x_high
      odb::dbObstruction_create $block $layer [expr {$x_low - $pad}] [$inst_box yMin] \
        [expr {$x_high + $pad}] [$inst_box yMax]
      incr count
    }
  }
  puts "route: $count $layer_name keep-outs over macro pin columns"
}
