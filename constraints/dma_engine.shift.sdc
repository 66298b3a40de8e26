# Engine partition, shift mode (ps, fF)

# Main clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file macros have a typical view only, so they get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
# Their setup and hold checks get 10% more too. The timer derates a hold check
# by the early factor, so the early one is above 1 here.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# Mode
# Scan shift holds scan_en high, which also keeps every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# A port wire in the top can be as light as one buffer's pin, and hold on a
# driver that also feeds a register here must be judged at that load.
set_load -min 0.5 [all_outputs]

# Port budgets
# Most engine ports are flops, so inside the partition such a port needs only
# the flop and its wire to the pin. They get 70% of the cycle outside, which
# leaves the top 40% of the cycle for its wires between partitions.
# The reset, the grants, the event take and the completion valid come from
# flops in the top beside the engine and fan out across it. The grants and
# the take drive the retire enable, and the valid loads the 512-bit completion
# register. These get 40% outside and the larger share inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.70 * $period}]
set fanout_budget [expr {0.40 * $period}]

# Control
set_input_delay {*}$outside -max $fanout_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set control [get_ports {issue_enable engine_id[*]}]
set_input_delay {*}$outside -max $budget $control
set_input_delay {*}$outside -min 0 $control

# Dispatch
set dispatch [get_ports {disp_valid disp_beat disp_data[*]}]
set_input_delay {*}$outside -max $budget $dispatch
set_input_delay {*}$outside -min 0 $dispatch
set_output_delay {*}$outside -max $budget [get_ports slot_free]
set_output_delay {*}$outside -min 0 [get_ports slot_free]

# Read requests
set requests [get_ports {rdreq_valid rdreq_addr[*] rdreq_pasid[*] rdreq_line[*] rdreq_next_valid}]
set_output_delay {*}$outside -max $budget $requests
set_output_delay {*}$outside -min 0 $requests
set_input_delay {*}$outside -max $fanout_budget [get_ports rdreq_grant]
set_input_delay {*}$outside -min 0 [get_ports rdreq_grant]

# Read completions
set_input_delay {*}$outside -max $fanout_budget [get_ports rdcpl_valid]
set_input_delay {*}$outside -min 0 [get_ports rdcpl_valid]
set completions [get_ports {rdcpl_line[*] rdcpl_status[*] rdcpl_data[*]}]
set_input_delay {*}$outside -max $budget $completions
set_input_delay {*}$outside -min 0 $completions

# Write beats
set writes [get_ports {wr_valid wr_addr[*] wr_data[*] wr_be[*] wr_pasid[*] wr_hint wr_last wr_nodata wr_internal wr_fault wr_next_valid}]
set_output_delay {*}$outside -max $budget $writes
set_output_delay {*}$outside -min 0 $writes
set_input_delay {*}$outside -max $fanout_budget [get_ports wr_grant]
set_input_delay {*}$outside -min 0 [get_ports wr_grant]

# Completion events
set events [get_ports {evt_valid evt_status[*] evt_result[*] evt_bytes[*] evt_fault_addr[*] evt_crc[*] evt_record evt_cpl_addr[*] evt_pasid[*] evt_child[*]}]
set_output_delay {*}$outside -max $budget $events
set_output_delay {*}$outside -min 0 $events
set_input_delay {*}$outside -max $fanout_budget [get_ports evt_take]
set_input_delay {*}$outside -min 0 [get_ports evt_take]

# Scan chains
set_input_delay {*}$outside -max $budget [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max $budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
