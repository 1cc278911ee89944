# Layer resistance and capacitance of the platform's estimate, scaled per layer for the top's global route
# stage (TOP_GRT_LAYER_RC: layer, resistance factor, capacitance factor, ...).
# In r27 the routed extraction of the top's long signal nets (over 60 um, at least 70 % of their length on
# one layer) gave against the platform's per-layer values: on M6 (749 nets) 1.22 times the resistance and
# 1.23 times the capacitance, on M7 (23 nets) 1.19 and 1.20; on M2 to M5 the estimate was close or above
# the extraction (M4, 517 nets: 0.99 and 0.87). The stage's repair saw 0 slew violators on its own wires
# where the routed extraction left 26, the far partitions' bc_data pins up to 127 ps against their 100 ps.
# Only the layers named are changed; the values come from the platform's own file.
proc top_layer_rc {scales} {
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
  set base {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
      dict set base $layer [list $r $c]
    }
  }
  close $stream
  foreach {layer r_scale c_scale} $scales {
    if {![dict exists $base $layer]} {
      utl::error FLW 960 "TOP_GRT_LAYER_RC: no set_layer_rc line for $layer in the platform's setRC.tcl"
    }
    lassign [dict get $base $layer] r c
    set r [expr {$r * $r_scale}]
    set c [expr {$c * $c_scale}]
    set_layer_rc -layer $layer -resistance $r -capacitance $c
    utl::info FLW 960 [format "layer %s: resistance %.5g, capacitance %.5g (x%s, x%s of the platform's)" \
      $layer $r $c $r_scale $c_scale]
  }
}
