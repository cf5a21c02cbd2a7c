# ============================================================================
# pre_global_place.tcl : routing reserve seen by routability-driven placement
# ============================================================================
# Global placement runs routability-driven (config.mk), so that the cells
# under the fabric logic, where the horizontal layers of the south strip run
# short, are inflated and spread there only. Its congestion estimate uses the
# same per-layer reserve as the global route (SDM_LAYER_ADJUSTMENTS).

if {![info exists ::env(SDM_LAYER_ADJUSTMENTS)]} {
  utl::error FLW 910 "pre_global_place: SDM_LAYER_ADJUSTMENTS is not set"
}
foreach {layer adjustment} $::env(SDM_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "pre_global_place: layer adjustments $::env(SDM_LAYER_ADJUSTMENTS)"

source [file join [file dirname [info script]] link_regions.tcl]
