# the partitions are blocks here, with the views of their own layouts
PARTITION_VIEWS := $(foreach level,$(PARTITIONS),build/$(level)/views)
export MACRO_LEFS := $(foreach level,$(PARTITIONS),build/$(level)/views/$(level).lef)
export MACRO_LIBS := $(foreach level,$(PARTITIONS),build/$(level)/views/$(level)_slow.lib)
export SYNTH_KEEP :=
export SYNTH_BLACKBOXES := $(PARTITIONS)
export MIN_LAYER := M2
export MAX_LAYER := M7
export PDN_GRID := flow/grid_top.tcl
export FLOORPLAN_INPUTS := build/spmv_reduce/2_floorplan.pins

$(MACRO_LEFS) $(MACRO_LIBS): partition-views ;

.PHONY: partition-views
partition-views:
	$(foreach level,$(PARTITIONS),$(MAKE) LEVEL=$(level) views &&) true
