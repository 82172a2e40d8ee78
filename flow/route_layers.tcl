# Global routing: layer ranges and capacity adjustments

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M2 carries the cell pins' access and the M1 and M2 rails cross it, so the
# router keeps most of it free for pin access. The higher layers keep a
# margin for the detailed router.
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)

# Synchroniser stages out of this stage's repair
# Each pair is abutted and fixed, its 60 ps stage-to-stage bound leaves a
# few ps, and no buffer may enter between the stages, so the repair cannot
# mend them against the 25 ps setup margin or the hold margin. They are left
# out here, and the bound is put back before the stage writes its
# constraints (route_report.tcl). Sign-off reads the committed constraints.
set_false_path -to [get_pins {*u_second/D}]
