# Front-end partition, functional mode (ps, fF)

# Main clock
set period 833
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The queue and staging SRAMs have a typical view only, so they get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
# Their setup and hold checks get 10% more too. The timer derates a hold check
# by the early factor, so the early one is above 1 here.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]

# Mode
# Functional timing holds scan_en low, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# A port wire in the top can be as light as one buffer's pin, and hold on a
# driver that also feeds a register here must be judged at that load.
set_load -min 0.5 [all_outputs]

# Port budgets
# Most front-end ports are flops, so inside the partition such a port needs
# only the flop and its wire to the pin. They get 70% of the cycle outside,
# which leaves the top 40% of the cycle for its wires between partitions.
# The reset, the event take and the staging valid come from flops in the
# top beside the front end and fan out across it (the valid loads the 512-bit
# staging register), so they get 40% outside and the larger share inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.70 * $period}]
set fanout_budget [expr {0.40 * $period}]

# Control and configuration
set_input_delay {*}$outside -max $fanout_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set control [get_ports {ports_open cfg_enable cfg_wq_enable[*]}]
set_input_delay {*}$outside -max $budget $control
set_input_delay {*}$outside -min 0 $control

# Submission
# These pins pass through the top unregistered. Of the 70% outside, 415 ps
# is the submitter's and the rest is the top's wire from its west edge.
set submission_in [get_ports {sub_valid sub_wq[*] sub_desc[*]}]
set_input_delay {*}$outside -max $budget $submission_in
set_input_delay {*}$outside -min 0 $submission_in
set submission_out [get_ports {sub_ready sub_rsp_valid sub_rsp_retry}]
set_output_delay {*}$outside -max $budget $submission_out
set_output_delay {*}$outside -min 0 $submission_out

# Dispatch
set dispatch [get_ports {disp_valid[*] disp_beat disp_data[*]}]
set_output_delay {*}$outside -max $budget $dispatch
set_output_delay {*}$outside -min 0 $dispatch
set_input_delay {*}$outside -max $budget [get_ports slot_free[*]]
set_input_delay {*}$outside -min 0 [get_ports slot_free[*]]

# Batch staging beats
set_input_delay {*}$outside -max $fanout_budget [get_ports stage_valid]
set_input_delay {*}$outside -min 0 [get_ports stage_valid]
set staging [get_ports {stage_last stage_fault rdcpl_data[*]}]
set_input_delay {*}$outside -max $budget $staging
set_input_delay {*}$outside -min 0 $staging

# Completion events and record done
set events [get_ports {fe_evt_valid fe_evt_status[*] fe_evt_result[*] fe_evt_bytes[*] fe_evt_fault_addr[*] fe_evt_crc[*] fe_evt_record fe_evt_cpl_addr[*] fe_evt_pasid[*] fe_evt_child[*]}]
set_output_delay {*}$outside -max $budget $events
set_output_delay {*}$outside -min 0 $events
set_input_delay {*}$outside -max $fanout_budget [get_ports fe_evt_take]
set_input_delay {*}$outside -min 0 [get_ports fe_evt_take]
set done [get_ports {cpl_done_valid cpl_done_child[*] cpl_done_ok}]
set_input_delay {*}$outside -max $budget $done
set_input_delay {*}$outside -min 0 $done

# Status
set status [get_ports {fe_wq_occupancy[*] fe_retry_count[*]}]
set_output_delay {*}$outside -max $budget $status
set_output_delay {*}$outside -min 0 $status

# Scan chains
set_input_delay {*}$outside -max $budget [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max $budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
