# Routing layers and global-route capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Only M2 keeps the stock reserve of a quarter for pin access. Every SRAM pin
# wire enters the SRAM band through its foot on M3 and M5, or on M5 over the
# macros, and with that reserve on every layer the foot overflowed.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.05

# Pin edges of the SRAMs
if { [env_var_exists_and_non_empty SRAM_PIN_EDGE_BLOCKAGE] } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $::env(SRAM_PIN_EDGE_BLOCKAGE)]
  set outside [expr { $dbu * 12 / 1000 }]
  set inside [expr { $dbu * 100 / 1000 }]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set pin_x [lindex [[lindex [lmap term [$inst getITerms] {
      expr { [$term isInputSignal] || [$term isOutputSignal] ? $term : [continue] }
    }] 0] getAvgXY] 1]
    if { $pin_x - [$box xMin] < [$box xMax] - $pin_x } {
      odb::dbObstruction_create $block $layer [expr { [$box xMin] - $outside }] [$box yMin] \
        [expr { [$box xMin] + $inside }] [$box yMax]
    } else {
      odb::dbObstruction_create $block $layer [expr { [$box xMax] - $inside }] [$box yMin] \
        [expr { [$box xMax] + $outside }] [$box yMax]
    }
  }
}

# The routing tool's own net settings of the level, where it has any
if { [env_var_exists_and_non_empty TOOL_ROUTES_TCL] } {
  source $::env(TOOL_ROUTES_TCL)
}
