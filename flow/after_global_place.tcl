# Spares first, so that their flops join the chains
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
global_connect

# Nets that a later metal-only respin takes over are kept whole from here on,
# so that repair neither merges nor renames them. Placement's timing repair
# folded two of the top's write arbiter nets into its own gates.
if { [env_var_exists_and_non_empty KEEP_NETS] } {
  foreach name $::env(KEEP_NETS) {
    set net [[ord::get_db_block] findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 948 "Net $name, kept for the respin, is not in the netlist."
    }
    $net setDoNotTouch 1
  }
  puts "Nets kept whole for the respin: [llength $::env(KEEP_NETS)]"
}
