ifndef c_layout_mk
c_layout_mk := 1

# the c stepping changes the reduce alone, in metal: an ECO on its routed b database that
# wires spare cells into the patched function. the lanes and the top keep their b layouts.
C_LEVEL := spmv_reduce
C_B_DIR := $(ECO_ROOT)/$(C_LEVEL)_b
C_DIR := $(ECO_ROOT)/$(C_LEVEL)_c
C_SYNTH_DIR := $(C_DIR)/synth
C_PATCH := eco/c_stepping/$(C_LEVEL)_gates.tcl
C_SCRIPT ?= eco/c_stepping.tcl
C_SDC := eco/constraints/$(C_LEVEL)/b_stepping.sdc
C_SHIFT_SDC := eco/constraints/$(C_LEVEL)/b_stepping_shift.sdc
C_SHIFT_VIEW_SDC := eco/constraints/$(C_LEVEL)/b_stepping_shift_view.sdc

# sign-off's parasitics of the b layout, with the nets that the c ECO routes again from its own extraction
C_BASE_PARASITICS ?= $(SIGNOFF_ROOT)/$(C_LEVEL)_b/parasitics
C_BASE_SPEFS := $(foreach corner,SS FF TT,$(C_BASE_PARASITICS)/$(corner).spef)

# packages first, as for the frozen rtl. the copies exist only once c-sources has run.
C_RTL_DIR = $(C_SOURCE_DIR)/rtl
C_RTL_FILES = $$(LC_ALL=C ls $(C_RTL_DIR)/*_pkg.sv | tr '\n' ' ')$$(LC_ALL=C ls $(C_RTL_DIR)/*.sv | grep -v '_pkg\.sv$$' | tr '\n' ' ')
C_MAKE = $(MAKE) --no-print-directory -f Makefile LEVEL=$(C_LEVEL)

.PHONY: c-synth c-eco c-views c-top c-all

# the netlist of the patched RTL, which the c layout is proved equal to
c-synth: c-sources
	$(C_MAKE) B=$(C_SYNTH_DIR) RTL_FILES="$(C_RTL_FILES)" synth

$(C_DIR)/stamps/eco: $(C_B_DIR)/6_final.odb $(C_BASE_SPEFS) FORCE
	$(call stamp,$(C_B_DIR)/6_final.odb $(C_BASE_SPEFS) $(C_SDC) eco/c_stepping.tcl $(C_PATCH) \
	  eco/spef_nets.py $(ECO_COMMON))
$(C_DIR)/6_final.odb: $(C_DIR)/stamps/eco
	mkdir -p $(C_DIR)/logs
	start=$$(date +%s) && B_DIR=$(C_B_DIR) C_DIR=$(C_DIR) C_PATCH=$(C_PATCH) FUNC_SDC=$(C_SDC) \
	  C_BASE_PARASITICS=$(C_BASE_PARASITICS) PYTHON=$(PYTHON) \
	  $(PNR_RUN) -log $(C_DIR)/logs/c_stepping.log $(C_SCRIPT) > /dev/null \
	  && echo "c_stepping $$(( $$(date +%s) - start ))" >> $(C_DIR)/logs/times.txt \
	  || { grep "^c_stepping:" $(C_DIR)/logs/c_stepping.log; tail -5 $(C_DIR)/logs/c_stepping.log; exit 1; }
	grep "^c_stepping:" $(C_DIR)/logs/c_stepping.log
	cat $(C_DIR)/reports/spares_summary.txt $(C_DIR)/reports/c_summary.txt

$(C_DIR)/6_final.def $(C_DIR)/6_final.v $(C_DIR)/6_final.spef: $(C_DIR)/6_final.odb ;

$(C_DIR)/stamps/gds: $(C_DIR)/6_final.odb FORCE
	$(call stamp,$(C_DIR)/6_final.def flow/gds.py $(FLOW_MAKE))
$(C_DIR)/6_final.gds: $(C_DIR)/stamps/gds
	$(STREAM_RUN) -rd tech=$(STREAM_TECH) -rd design=$(C_DIR)/6_final.def \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))" -rd layouts="$(CELL_GDS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd output=$@ -r flow/gds.py > $(C_DIR)/logs/6_final_gds.log \
	  || { cat $(C_DIR)/logs/6_final_gds.log; exit 1; }

$(C_DIR)/stamps/image: $(C_DIR)/6_final.odb FORCE
	$(call stamp,$(C_DIR)/6_final.def flow/image.tcl)
$(C_DIR)/reports/$(C_LEVEL)_c_final.png: $(C_DIR)/stamps/image
	IMAGE_DEF=$(C_DIR)/6_final.def IMAGE_FILE=$@ IMAGE_SIZE=800 IMAGE_WIRES=1 \
	  $(VIEWER_RUN) -log $(C_DIR)/logs/final_image.log flow/image.tcl > /dev/null

# views of both modes, one corner a session, on the parasitics that the ECO merged
C_VIEWS_DIR := $(C_DIR)/views
$(C_DIR)/stamps/views: $(C_DIR)/6_final.odb FORCE
	$(call stamp,$< $(wildcard $(C_DIR)/parasitics/*.spef) $(wildcard constraints/$(C_LEVEL)/*.sdc) \
	  $(wildcard eco/constraints/$(C_LEVEL)/*.sdc) flow/views.tcl $(ECO_COMMON))
$(C_VIEWS_DIR)/$(C_LEVEL).lef: $(C_DIR)/stamps/views
	mkdir -p $(C_VIEWS_DIR)/sdc
	for file in constraints/$(C_LEVEL)/*.sdc eco/constraints/$(C_LEVEL)/*.sdc; do \
	  sed -e '/^set_driving_cell/d' -e 's|\.\./\.\./\.\./constraints/$(C_LEVEL)/||' $$file \
	    > $(C_VIEWS_DIR)/sdc/$$(basename $$file); \
	done
	export TOP=$(C_LEVEL) RESULTS_DIR=$(C_DIR) VIEWS_DIR=$(C_VIEWS_DIR) VIEW_PARASITICS=$(C_DIR)/parasitics \
	  VIEW_MODE=func VIEW_SDC=$(C_VIEWS_DIR)/sdc/$(notdir $(C_SDC)); \
	for corner in $(VIEW_CORNERS); do \
	  export VIEW_CORNER=$$corner VIEW_NAME=$(C_LEVEL)_$$corner; \
	  $(PNR_RUN) -log $(C_DIR)/logs/views_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	done
	export TOP=$(C_LEVEL) RESULTS_DIR=$(C_DIR) VIEWS_DIR=$(C_VIEWS_DIR) VIEW_PARASITICS=$(C_DIR)/parasitics \
	  VIEW_MODE=shift VIEW_SDC=$(C_VIEWS_DIR)/sdc/$(notdir $(C_SHIFT_VIEW_SDC)); \
	for corner in $(VIEW_CORNERS); do \
	  export VIEW_CORNER=$$corner VIEW_NAME=$(C_LEVEL)_shift_$$corner; \
	  $(PNR_RUN) -log $(C_DIR)/logs/views_shift_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	done
$(foreach corner,$(VIEW_CORNERS),$(C_VIEWS_DIR)/$(C_LEVEL)_$(corner).lib): $(C_VIEWS_DIR)/$(C_LEVEL).lef ;
$(C_VIEWS_DIR)/$(C_LEVEL).gds: $(C_DIR)/6_final.gds
	cp $< $@

c-views: $(C_VIEWS_DIR)/$(C_LEVEL).lef $(C_VIEWS_DIR)/$(C_LEVEL).gds

c-eco: $(C_DIR)/6_final.gds $(C_DIR)/reports/$(C_LEVEL)_c_final.png c-views

# the top keeps its b layout, and its c GDS holds the c reduce
C_TOP_B_DIR := $(ECO_ROOT)/spmv_top_b
C_TOP_DIR := $(ECO_ROOT)/spmv_top_c
C_TOP_VIEWS := $(ECO_ROOT)/spmv_lane_b/views/spmv_lane $(C_VIEWS_DIR)/$(C_LEVEL)

$(C_TOP_DIR)/stamps/gds: $(C_TOP_B_DIR)/6_final.odb $(addsuffix .gds,$(C_TOP_VIEWS)) FORCE
	$(call stamp,$(C_TOP_B_DIR)/6_final.odb $(C_TOP_B_DIR)/6_final.def $(addsuffix .gds,$(C_TOP_VIEWS)) \
	  $(addsuffix .lef,$(C_TOP_VIEWS)) flow/gds.py $(FLOW_MAKE))
$(C_TOP_DIR)/6_final.gds: $(C_TOP_DIR)/stamps/gds
	mkdir -p $(C_TOP_DIR)/logs
	for file in 6_final.odb 6_final.def 6_final.v 6_final.sdc; do cp $(C_TOP_B_DIR)/$$file $(C_TOP_DIR)/$$file; done
	$(STREAM_RUN) -rd tech=$(STREAM_TECH) -rd design=$(C_TOP_DIR)/6_final.def \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(addsuffix .lef,$(C_TOP_VIEWS)))" \
	  -rd layouts="$(CELL_GDS) $(addsuffix .gds,$(C_TOP_VIEWS))" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd output=$@ -r flow/gds.py > $(C_TOP_DIR)/logs/6_final_gds.log \
	  || { cat $(C_TOP_DIR)/logs/6_final_gds.log; exit 1; }

c-top: $(C_TOP_DIR)/6_final.gds

c-all: c-synth c-eco c-top

endif
