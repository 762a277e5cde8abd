# platform
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
                    $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef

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

# flops without a scan twin, and the platform's hard-to-route sizes
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG*

# sources, packages first
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export RTL_FILES

# constraints
export FUNC_SDC := constraints/$(LEVEL)/func.sdc
export SHIFT_SDC := constraints/$(LEVEL)/shift.sdc
export SDC_HELPER_DIR := /opt/signoff

# floorplan
export UTILIZATION := 0.56
export TAP_CELL := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE := 25
export SITE := asap7sc7p5t
export TIE_LOW := TIELOx1_ASAP7_75t_L/L
export PLACE_DENSITY := 0.60
export CHANNEL := 6.48
