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

# the strips fill to about 40%, and cells spread at half density keep the wires from the
# stream pins through the realigner to the lane pins within the global router's capacity
export PLACE_DENSITY := 0.50
export PLACE_ROUTABILITY := 1
export CTS_WIRE_LAYER := M6
export MIN_CLOCK_LAYER := M6
export FLOORPLAN_INPUTS := build/spmv_reduce/2_floorplan.pins

$(MACRO_LEFS) $(MACRO_LIBS) $(MACRO_FAST_LIBS) $(MACRO_TYPICAL_LIBS) $(MACRO_GDS): partition-views ;

.PHONY: partition-views
partition-views:
	$(foreach level,$(PARTITIONS),$(MAKE) LEVEL=$(level) views &&) true
