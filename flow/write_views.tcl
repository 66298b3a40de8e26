# Abstract and timing view of a partition, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl

# A corner's view made with another corner loaded takes the slow clock-to-output,
# so each session holds one corner only
set view_corner $::env(CORNERS)
set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)
if { [env_var_exists_and_non_empty VIEW_SOURCE] } {
  set view_source $::env(VIEW_SOURCE)
} else {
  set view_source $::env(RESULTS_DIR)/3_place
}
file mkdir $view_dir

# The clock pin's driving cell would be counted into every arc of the model and
# hide hold at the top, so the views come from constraints without drivers
set source [open $view_source.sdc]
set constraints [read $source]
close $source
set view_sdc ${view_source}_views.sdc
set target [open $view_sdc w]
foreach line [split $constraints "\n"] {
  if { ![regexp {^\s*set_driving_cell} $line] } {
    puts $target $line
  }
}
close $target

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $view_source.odb
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed layouts are timed on their extracted wires and the built tree
if { [design_is_routed] } {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $view_dir/${design}_$view_corner.spef
  read_spef $view_dir/${design}_$view_corner.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -corner $view_corner -library_name ${design}_$view_corner \
  $view_dir/${design}_$view_corner.lib
if { $view_corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
