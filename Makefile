LEVEL ?= spmv_lane
LEVELS := spmv_lane spmv_reduce spmv_top
PARTITIONS := spmv_lane spmv_reduce

# every run uses exactly this many threads, so that results repeat
THREADS := 4

export LEVEL THREADS
export TOP := $(LEVEL)

B := build/$(LEVEL)
export RESULTS_DIR := $(B)
export REPORTS_DIR := $(B)/reports
export LOGS_DIR := $(B)/logs
export EQUIVALENCE_DIR := $(B)/equivalence

include tools/tools.mk
include flow/config.mk
include flow/$(LEVEL).mk

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn scan place cts route final image check views place-all final-all signoff handoff ci-flow clean FORCE

# a stage is redone when the content of its inputs changes. each stage has a stamp
# with the hash of its inputs, rewritten only when that hash changes, so dates of a
# fresh checkout do not count.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(STAMP_TOOLS)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

STAMP_TOOLS = $(SYNTH_VERSION) $(PNR_VERSION) $(THREADS)
FLOW_MAKE := Makefile tools/tools.mk flow/config.mk flow/$(LEVEL).mk
LAYOUT_COMMON := flow/open.tcl $(FLOW_MAKE) $(wildcard tools/hooks/*.tcl) $(MACRO_LEFS) $(MACRO_LIBS)

# run time of each step, in seconds
timed = start=$$(date +%s) && $(2) && echo "$(1) $$(( $$(date +%s) - start ))" >> $(LOGS_DIR)/times.txt

run_layout = mkdir -p $(LOGS_DIR) $(REPORTS_DIR) && \
  $(call timed,$(1),$(PNR_RUN) -log $(LOGS_DIR)/$(1).log flow/$(2).tcl > /dev/null)

# stages
synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
scan: $(B)/4_scan.odb
place: $(B)/5_place.odb
cts: $(B)/6_1_cts.odb
route: $(B)/6_2_route.odb
image: $(REPORTS_DIR)/$(LEVEL)_place.png
check: $(REPORTS_DIR)/checks.txt

$(B)/stamps/synth: $(MACRO_LIBS) $(MACRO_LEFS) FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(FLOW_MAKE) $(MACRO_LIBS))
$(B)/1_synth.v: $(B)/stamps/synth
	mkdir -p $(LOGS_DIR) $(REPORTS_DIR) $(EQUIVALENCE_DIR)
	$(call timed,1_synth,$(SYNTH) $(SYNTH_SCRIPT) > $(LOGS_DIR)/1_synth.log 2>&1) \
	  || { tail -20 $(LOGS_DIR)/1_synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(LOGS_DIR)/1_synth.log

$(B)/stamps/floorplan: $(B)/1_synth.v $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$< $(FLOORPLAN_INPUTS) $(SDC_FILES) flow/floorplan.tcl flow/pins.tcl flow/$(LEVEL).tcl $(LAYOUT_COMMON))
$(B)/2_floorplan.odb: $(B)/stamps/floorplan
	$(call run_layout,2_floorplan,floorplan)

$(B)/stamps/pdn: $(B)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(PDN_GRID) $(LAYOUT_COMMON))
$(B)/3_pdn.odb: $(B)/stamps/pdn
	$(call run_layout,3_pdn,pdn)

$(B)/stamps/scan: $(B)/3_pdn.odb FORCE
	$(call stamp,$< $(SDC_FILES) flow/scan.tcl $(LAYOUT_COMMON))
$(B)/4_scan.odb: $(B)/stamps/scan
	$(call run_layout,4_scan,scan)

$(B)/stamps/place: $(B)/4_scan.odb FORCE
	$(call stamp,$< $(SDC_FILES) flow/place.tcl flow/report.tcl $(LAYOUT_COMMON))
$(B)/5_place.odb: $(B)/stamps/place
	$(call run_layout,5_place,place)
	cat $(REPORTS_DIR)/place_summary.txt

$(B)/5_place.v: $(B)/5_place.odb ;

$(B)/stamps/cts: $(B)/5_place.odb FORCE
	$(call stamp,$< $(SDC_FILES) flow/cts.tcl flow/report.tcl $(LAYOUT_COMMON))
$(B)/6_1_cts.odb: $(B)/stamps/cts
	$(call run_layout,6_1_cts,cts)
	cat $(REPORTS_DIR)/cts_summary.txt

$(B)/stamps/route: $(B)/6_1_cts.odb FORCE
	$(call stamp,$< $(SDC_FILES) flow/route.tcl $(LAYOUT_COMMON))
$(B)/6_2_route.odb: $(B)/stamps/route
	$(call run_layout,6_2_route,route)

$(B)/stamps/final: $(B)/6_2_route.odb FORCE
	$(call stamp,$< $(SDC_FILES) flow/final.tcl flow/report.tcl $(LAYOUT_COMMON))
$(B)/6_final.odb: $(B)/stamps/final
	$(call run_layout,6_final,final)
	cat $(REPORTS_DIR)/final_summary.txt

$(B)/6_final.def $(B)/6_final.v $(B)/6_final.spef $(B)/6_final.sdc: $(B)/6_final.odb ;

$(B)/stamps/check: $(B)/5_place.odb FORCE
	$(call stamp,$< $(SDC_FILES) flow/check.tcl $(LAYOUT_COMMON))
$(REPORTS_DIR)/checks.txt: $(B)/stamps/check
	$(call run_layout,check,check) || { cat $@; exit 1; }
	cat $@

$(B)/stamps/image: $(B)/5_place.odb FORCE
	$(call stamp,$(B)/5_place.def flow/image.tcl)
$(REPORTS_DIR)/$(LEVEL)_place.png: $(B)/stamps/image
	IMAGE_DEF=$(B)/5_place.def IMAGE_FILE=$@ IMAGE_SIZE=1200 IMAGE_WIRES=0 $(VIEWER_RUN) -log $(LOGS_DIR)/image.log flow/image.tcl > /dev/null

# the layout with the kit's cells and, at the top, the partitions' own layouts
$(B)/stamps/gds: $(B)/6_final.odb $(MACRO_GDS) FORCE
	$(call stamp,$(B)/6_final.def $(MACRO_GDS) flow/gds.py $(FLOW_MAKE))
$(B)/6_final.gds: $(B)/stamps/gds
	$(call timed,6_final_gds,$(STREAM_RUN) -rd tech=$(STREAM_TECH) -rd design=$(B)/6_final.def \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))" -rd layouts="$(CELL_GDS) $(MACRO_GDS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd output=$@ -r flow/gds.py > $(LOGS_DIR)/6_final_gds.log) \
	  || { cat $(LOGS_DIR)/6_final_gds.log; exit 1; }

$(B)/stamps/final_image: $(B)/6_final.odb FORCE
	$(call stamp,$(B)/6_final.def flow/image.tcl)
$(REPORTS_DIR)/$(LEVEL)_final.png: $(B)/stamps/final_image
	IMAGE_DEF=$(B)/6_final.def IMAGE_FILE=$@ IMAGE_SIZE=800 IMAGE_WIRES=1 $(VIEWER_RUN) -log $(LOGS_DIR)/final_image.log flow/image.tcl > /dev/null

# views of a partition for the top, written from its routed layout, one corner a session,
# with constraints that leave out the input driving cell
export VIEWS_DIR := $(B)/views
VIEW_CORNERS := slow fast typical
views: $(VIEWS_DIR)/$(LEVEL).lef $(VIEWS_DIR)/$(LEVEL).gds

$(B)/stamps/views: $(B)/6_final.odb FORCE
	$(call stamp,$< $(B)/6_final.spef $(wildcard constraints/$(LEVEL)/*.sdc) flow/views.tcl $(LAYOUT_COMMON))
$(VIEWS_DIR)/$(LEVEL).lef: $(B)/stamps/views
	mkdir -p $(VIEWS_DIR)/sdc $(LOGS_DIR)
	for file in constraints/$(LEVEL)/*.sdc; do \
	  grep -v '^set_driving_cell' $$file > $(VIEWS_DIR)/sdc/$$(basename $$file); \
	done
	export VIEW_SDC=$(VIEWS_DIR)/sdc/$(notdir $(FUNC_SDC)); for corner in $(VIEW_CORNERS); do \
	  export VIEW_CORNER=$$corner; \
	  $(call timed,views_$$corner,$(PNR_RUN) -log $(LOGS_DIR)/views_$$corner.log flow/views.tcl > /dev/null) || exit 1; \
	done
$(VIEWS_DIR)/$(LEVEL).gds: $(B)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# a level to its GDS, and a partition to its views
final: $(B)/6_final.gds $(REPORTS_DIR)/$(LEVEL)_final.png $(if $(filter $(LEVEL),$(PARTITIONS)),views)

# outlines and pins that another level lines up with
$(foreach level,$(filter-out $(LEVEL),$(LEVELS)),build/$(level)/2_floorplan.pins): FORCE
	$(MAKE) LEVEL=$(word 2,$(subst /, ,$@)) floorplan

# all levels, partitions first
place-all:
	$(foreach level,$(LEVELS),$(MAKE) LEVEL=$(level) place image check &&) true

final-all:
	$(foreach level,$(LEVELS),$(MAKE) LEVEL=$(level) final &&) true

# every level from scratch to GDS, then the whole sign-off of each level: the partitions side by
# side, each into a log of its own that is shown when it ends, and then the top, whose levels check
# reads their runs. then the project's own checks, the b stepping's ECO and sign-off on the a
# databases, and the hand-off views. SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change
# that moves its figures, and SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
export SIGNOFF_FLAGS

# $(call signoff_levels,CONFIGURATIONS,EXTRA FLAGS): the sign-off runs side by side, with their status
signoff_levels = pids=""; for config in $(1); do \
	  signoff run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_FLAGS) $(2) --out build/signoff/$$config \
	    > build/signoff/$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(1); do cat build/signoff/$$config.log; done

signoff: final-all
	mkdir -p build/signoff
	status=0; \
	$(call signoff_levels,$(PARTITIONS)); \
	$(call signoff_levels,spmv_top); \
	$(MAKE) checks || status=1; \
	$(MAKE) signoff-b || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# the hand-off views of every level in both steppings (scripts/handoff.py), into build/handoff/<configuration>:
# layout, abstract, timing models at three corners, netlist, and sign-off's parasitics and constraints.
# it takes the last two from the whole sign-off runs under build/signoff, and fails without them.
handoff:
	$(foreach level,$(LEVELS),$(MAKE) LEVEL=$(level) views && $(ECO_MAKE) LEVEL=$(level) eco-views &&) true
	$(PYTHON) scripts/handoff.py --levels $(LEVELS) --out build/handoff

# the main partition through placement, with its checks
ci-flow:
	$(MAKE) LEVEL=spmv_lane check

clean:
	rm -rf $(B)

FORCE:

include flow/ci.mk
-include scripts/checks.mk
include eco/eco.mk

# the count of the b stepping's changes is a check of the project's own too
check-cases: eco-cases
