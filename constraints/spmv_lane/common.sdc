set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the vector SRAMs have a typical view only, so their delays and their own setup and hold
# times take 10%. a check takes the late derate for setup and the early one for hold, so both
# senses are 1.10 to make the requirements larger.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# design rules
set_max_transition 150 [current_design]
set_max_transition -clock_path 80 [get_clocks clk]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
# an output drives up to 4.25 fF of channel wire and a partition input of up to 3.6 fF
set_load 7.9 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# command bus, products and reset
# every port is flop to flop, so each side of a boundary gets half the period (625 ps), and the 35 ps of setup
# uncertainty that both sides keep covers the channel wire and the skew between the partitions' clocks.
# the earliest clock-to-output of a port flop and its buffer is 34 ps at FF. less 2 ps of derate, 5 ps of
# variation on the launching tree and the 5 ps hold uncertainty of the a stepping, that leaves 22 ps, and an input
# assumes 20 ps. an output keeps 15 ps more than that (its -30 ps plus its own uncertainty), so that the mean clock
# arrival of the receiving level may stand up to 15 ps after that of the launching level (20 ps in the b stepping).
set inputs [get_ports {rst_n lane_id cmd_in_* prod_in_*}]
set_input_delay {*}$outside -max 625 $inputs
set_input_delay {*}$outside -min 20 $inputs

set outputs [get_ports {cmd_out_* prod_fwd_* prod_out_*}]
set_output_delay {*}$outside -max 625 $outputs
set_output_delay {*}$outside -min -30 $outputs
