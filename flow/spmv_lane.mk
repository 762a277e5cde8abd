export MACRO_LEFS := $(LEF_DIR)/fakeram_256x64.lef
export MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib
export SYNTH_KEEP := fp64_mul
export SYNTH_BLACKBOXES :=
export MIN_LAYER := M2
export MAX_LAYER := M6
export PDN_GRID := flow/grid_partition.tcl
export FLOORPLAN_INPUTS :=
