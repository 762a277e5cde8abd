export MACRO_LEFS := $(LEF_DIR)/fakeregfile_128x64.lef
export MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib
export SYNTH_KEEP :=
export SYNTH_BLACKBOXES :=
export MIN_LAYER := M2
export MAX_LAYER := M6
export PDN_GRID := flow/grid_partition.tcl
# three M5 straps of each net over each register file, whose 8.36 um the core's 5.4 um pitch may cross once (run 019)
export MACRO_STRAP_PITCH := 2.7
export FLOORPLAN_INPUTS := build/spmv_lane/2_floorplan.pins

# the result drain and output buffer take the metal-only changes, two of each kind they use in a cluster
export SPARE_PITCH := 16
export SPARE_MIX := inv 2 buf 2 nand2 1 nor2 2 xor2 2 aoi21 2 oai21 2 mux2 3 flop 2
# the drain and the output buffer, the row merge and the result update
export SPARE_FOCUS := u_drain.* u_output_buffer.* u_row_merge.* u_result_update.*
export SPARE_FOCUS_REGISTERS := 200
