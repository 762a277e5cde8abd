# platform
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
                    $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef

CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# the SRAMs are abstracts with no layout of their own
GDS_ALLOW_EMPTY := fakeram.*|fakeregfile.*
MACRO_GDS :=

# LVT comes first, so that flops and clock buffers are LVT
corner_libs = $(foreach vt,LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
export SLOW_LIBS := $(call corner_libs,SS)
export FAST_LIBS := $(call corner_libs,FF)
export TYPICAL_LIBS := $(call corner_libs,TT)

# macros at each corner; the SRAMs have one typical view for all three
export MACRO_SLOW_LIBS = $(MACRO_LIBS)
export MACRO_FAST_LIBS = $(MACRO_LIBS)
export MACRO_TYPICAL_LIBS = $(MACRO_LIBS)

# flops without a scan twin, and the platform's hard-to-route sizes
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG*

# sources, packages first
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export RTL_FILES

# constraints
export FUNC_SDC := constraints/$(LEVEL)/func.sdc
# with the file that it sources, for the stamps
FUNC_SDCS := $(FUNC_SDC) constraints/$(LEVEL)/common.sdc
export SHIFT_SDC := constraints/$(LEVEL)/shift.sdc
export SDC_HELPER_DIR := /opt/signoff

# floorplan
export UTILIZATION := 0.70
export TAP_CELL := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE := 25
export SITE := asap7sc7p5t
export TIE_LOW := TIELOx1_ASAP7_75t_L/L
export PLACE_DENSITY := 0.60
export PLACE_ROUTABILITY := 0
export KEEP_PORT_BUFFERS := 0
# a partition's port buffers and port registers stand within this distance of their pins (um),
# packed to this density; 0 leaves them to the placer
export PORT_CELL_DISTANCE := 16
export PORT_CELL_DENSITY := 0.7
export GATE_SCAN_OUTPUTS := 0

# chains in stripe order alone, or each clock gate's flops in a row (SCAN_BY_CLOCK_GATE = 1)
export SCAN_BY_CLOCK_GATE := 0

# spare cells, one cluster of this mix in each tile of a grid of this pitch (um) that has room
export SPARE_PITCH := 20
export SPARE_MIX := inv 2 buf 1 nand2 2 nor2 1 xor2 1 aoi21 1 oai21 1 mux2 1 flop 2
# a tile with at least SPARE_FOCUS_REGISTERS registers whose names match SPARE_FOCUS gets two clusters
export SPARE_FOCUS :=
export SPARE_FOCUS_REGISTERS := 0
# a late change takes the spares of its own kind within this distance (um) of where it wants them
export SPARE_REACH := 25
export CHANNEL := 6.48
# the channel between the lane rows, a whole number of 0.192 um steps with the lane's height
export ROW_CHANNEL := 6.576

# power grid
# the partitions' M5 and M6 straps, which the lane's M6 edge pins keep clear of
export STRAP_PITCH := 5.4
export M6_STRAP_OFFSET := 0.513

# clock tree
# sign-off holds clock pins to 60 ps at the typical corner and port registers to 5% of the
# period around the mean arrival, and the tree is built to both at the slow corner.
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW := 25
export CTS_MAX_SLEW := 60
export CTS_MEMORY_LEAD := 40
export CTS_BRANCH_BUFFER := BUFx24_ASAP7_75t_L

# a buffer for each group of loads of a clock net over the slew target (CTS_SPLIT_CLOCK_NETS = 1)
export CTS_SPLIT_CLOCK_NETS := 0
export CTS_WIRE_LAYER := M5

# repair
# hold is repaired 7 ps past the uncertainty, 5 ps for the 10 ps of the B stepping and 2 ps
# that sign-off reads worse than the flow. signal slews are aimed at 90 ps, 40% under the
# 150 ps limit, and held to the 100 ps of the B stepping once routed.
export SETUP_MARGIN := 10
export HOLD_MARGIN := 7
export SLEW_MARGIN := 40
export SLEW_LIMIT := 100
export HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# routing
# nets routed at double spacing, by name pattern (none by default)
export ROUTE_SPACED_NETS :=
export MIN_CLOCK_LAYER := M4
export ROUTING_ADJUSTMENT := 0.25
# fill follows the threshold voltage of its neighbours, so each flavour has its own
export FILL_CELLS := FILLER*_ASAP7_75t_*
