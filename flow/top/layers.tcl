# Global-route layer adjustment of the top, shared by the global route and the repair on extracted parasitics.
# LAYER_ADJUSTMENT is one figure for every routing layer, or LAYER=FIGURE pairs, one a layer.
proc set_layer_adjustments {setting} {
  if {[string is double -strict $setting]} {
    set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $setting
    return
  }
  foreach pair [split $setting ", "] {
    if {$pair eq ""} continue
    if {![regexp {^(M\d)=([0-9.]+)$} $pair -> layer figure]} { error "grt: cannot read layer adjustment '$pair'" }
    set_global_routing_layer_adjustment $layer $figure
  }
}
