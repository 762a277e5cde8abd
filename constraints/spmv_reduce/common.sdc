set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the result SRAMs have a typical view only, so their delays and their own setup and hold
# times take 10%. a check takes the late derate for setup and the early one for hold, so both
# senses are 1.10 to make the requirements larger.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# design rules
set_max_transition 150 [current_design]
set_max_transition -clock_path 80 [get_clocks clk]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
# an output drives up to 4.25 fF of channel wire and a partition input of up to 3.6 fF
set_load 7.9 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# products, flush and reset
# every port is flop to flop, so each side of a boundary gets half the period (625 ps), and the 35 ps of setup
# uncertainty that both sides keep covers the channel wire and the skew between the partitions' clocks.
# the earliest clock-to-output of a port flop and its buffer is 34 ps at FF. less 2 ps of derate, 5 ps of
# variation on the launching tree and the 5 ps hold uncertainty of the a stepping, that leaves 22 ps, and an input
# assumes 20 ps. an output keeps 15 ps more than that (its -30 ps plus its own uncertainty), so that the mean clock
# arrival of the receiving level may stand up to 15 ps after that of the launching level (20 ps in the b stepping).
set inputs [get_ports {rst_n prod_in_* flush_base flush_count flush_errors}]
set_input_delay {*}$outside -max 625 $inputs
set_input_delay {*}$outside -min 20 $inputs

set_output_delay {*}$outside -max 625 [get_ports drain_done]
set_output_delay {*}$outside -min -30 [get_ports drain_done]

# result stream
# these ports pass the top's port buffers with no flop between, so they take the top's 560 ps and 140 ps more for
# the buffers and the east strip. the top's minimum of 0 ps stands, since its buffers only add delay.
set_input_delay {*}$outside -max 700 [get_ports m_res_tready]
set_input_delay {*}$outside -min 0 [get_ports m_res_tready]

set results [get_ports {m_res_tdata m_res_tvalid m_res_tlast}]
set_output_delay {*}$outside -max 700 $results
set_output_delay {*}$outside -min 0 $results
