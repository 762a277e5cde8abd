set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# design rules
set_max_transition 150 [current_design]
set_max_transition -clock_path 80 [get_clocks clk]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# matrix streams
set stream_inputs [get_ports {s_val_tdata s_val_tvalid s_desc_tdata s_desc_tvalid}]
set_input_delay {*}$outside -max 500 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs

set stream_outputs [get_ports {s_val_tready s_desc_tready}]
set_output_delay {*}$outside -max 500 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# result stream
set_input_delay {*}$outside -max 560 [get_ports m_res_tready]
set_input_delay {*}$outside -min 0 [get_ports m_res_tready]

set results [get_ports {m_res_tdata m_res_tvalid m_res_tlast}]
set_output_delay {*}$outside -max 560 $results
set_output_delay {*}$outside -min 0 $results

# asynchronous reset input
# rst_n reaches only the first stage of its synchronizer and has no clock relation. it is bounded rather than cut, to
# one period less the setup uncertainty, so that its buffer and wire stay short.
set_max_delay 1215 -ignore_clock_latency -from [get_ports rst_n]
# an input that changes at any time has no hold requirement of its own
set_false_path -hold -from [get_ports rst_n]
