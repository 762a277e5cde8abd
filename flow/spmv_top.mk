# the partitions are blocks here, with the views of their own layouts
PARTITION_VIEWS := $(foreach level,$(PARTITIONS),build/$(level)/views)
export MACRO_LEFS := $(foreach level,$(PARTITIONS),build/$(level)/views/$(level).lef)
export MACRO_LIBS := $(foreach level,$(PARTITIONS),build/$(level)/views/$(level)_slow.lib)
export MACRO_FAST_LIBS := $(foreach level,$(PARTITIONS),build/$(level)/views/$(level)_fast.lib)
export MACRO_TYPICAL_LIBS := $(foreach level,$(PARTITIONS),build/$(level)/views/$(level)_typical.lib)
MACRO_GDS := $(foreach level,$(PARTITIONS),build/$(level)/views/$(level).gds)
export SYNTH_KEEP :=
export SYNTH_BLACKBOXES := $(PARTITIONS)
export MIN_LAYER := M2
export MAX_LAYER := M7
export PDN_GRID := flow/grid_top.tcl

# the strips fill to about 40%. their cells are spread at half density with room for wires,
# which takes the west strip's global-route overflow from 20 gcell edges to a few
export PLACE_DENSITY := 0.50
export PLACE_ROUTABILITY := 1

# the repair after the tree took out the buffer of rst_n, which sign-off wants at every port
export KEEP_PORT_BUFFERS := 1
export PORT_CELL_DISTANCE := 0

# one spare of each kind a cluster, on the strips and the margin alone
export SPARE_PITCH := 24
export SPARE_MIX := inv 1 buf 1 nand2 1 nor2 1 xor2 1 aoi21 1 oai21 1 mux2 1 flop 1

# the scan outputs read 0 outside shift, so that they are known after reset
export GATE_SCAN_OUTPUTS := 1

# each clock gate's flops in a row, so that most shift steps stay within one gated branch
export SCAN_BY_CLOCK_GATE := 1

# sign-off reads hold at the descriptor stream inputs 3 ps worse than the router, 1 ps more
# than the margin allows for
export HOLD_MARGIN := 8

# buffers on a gated branch whose registers stand in two strips
export CTS_SPLIT_CLOCK_NETS := 1

# the partitions' chain ends cross about 100 um of channel to the nearest rows
export ROUTE_SPACED_NETS := scan_out_chain_*

export CTS_WIRE_LAYER := M6
export MIN_CLOCK_LAYER := M6

# cells for the last delay buffer ahead of a partition branch, a few ps apart
export CTS_DELAY_CELLS := BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
export FLOORPLAN_INPUTS := build/spmv_reduce/2_floorplan.pins

$(MACRO_LEFS) $(MACRO_LIBS) $(MACRO_FAST_LIBS) $(MACRO_TYPICAL_LIBS) $(MACRO_GDS): partition-views ;

.PHONY: partition-views
partition-views:
	$(foreach level,$(PARTITIONS),$(MAKE) LEVEL=$(level) views &&) true
