# ROUTING LAYER ADJUSTMENTS
# The platform leaves a flat 0.25 on M2 to M7. Detailed routing of runs r06 and r07 then met
# 27,739 violations after its first iteration, most on M2 (end-of-line keep-out, shorts) and M3,
# where the cells' pins are reached, and took 2 to 3 hours. Global routing here keeps more of M2
# and M3 free and uses the upper layers more. The placer never reads these, since they are set
# only for this stage.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "Global routing layer adjustments: $::env(GRT_LAYER_ADJUSTMENTS)"
