LEVEL ?= spmv_lane
LEVELS := spmv_lane spmv_reduce spmv_top
PARTITIONS := spmv_lane spmv_reduce
# the configurations of the c stepping: the reduce that it changes, and the top that holds it
C_LEVELS := spmv_reduce spmv_top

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
.PHONY: synth floorplan pdn scan place cts route final image check views signoff-views place-all final-all signoff signoff-steps handoff clock-slew ci-flow clean FORCE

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

# the distance of each port cell of a partition from its pin, after placement and after routing
port_cells = $(if $(filter $(LEVEL),$(PARTITIONS)),$(PYTHON) scripts/check_port_cells.py --def $(1) \
  --cells $(REPORTS_DIR)/port_cells.txt --lef $(CELL_LEFS) --limit $(PORT_CELL_DISTANCE) \
  > $(REPORTS_DIR)/port_cells_$(2).txt; status=$$?; cat $(REPORTS_DIR)/port_cells_$(2).txt; exit $$status)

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
	$(call stamp,$(RTL_FILES) $(FUNC_SDCS) $(SYNTH_SCRIPT) $(FLOW_MAKE) $(MACRO_LIBS))
$(B)/1_synth.v: $(B)/stamps/synth
	mkdir -p $(LOGS_DIR) $(REPORTS_DIR) $(EQUIVALENCE_DIR)
	$(call timed,1_synth,$(SYNTH) $(SYNTH_SCRIPT) > $(LOGS_DIR)/1_synth.log 2>&1) \
	  || { tail -20 $(LOGS_DIR)/1_synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(LOGS_DIR)/1_synth.log

$(B)/stamps/floorplan: $(B)/1_synth.v $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$< $(FLOORPLAN_INPUTS) $(FUNC_SDCS) flow/floorplan.tcl flow/pins.tcl flow/$(LEVEL).tcl $(LAYOUT_COMMON))
$(B)/2_floorplan.odb: $(B)/stamps/floorplan
	$(call run_layout,2_floorplan,floorplan)

$(B)/stamps/pdn: $(B)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(PDN_GRID) $(LAYOUT_COMMON))
$(B)/3_pdn.odb: $(B)/stamps/pdn
	$(call run_layout,3_pdn,pdn)

$(B)/stamps/scan: $(B)/3_pdn.odb FORCE
	$(call stamp,$< $(FUNC_SDCS) flow/scan.tcl flow/spares.tcl $(LAYOUT_COMMON))
$(B)/4_scan.odb: $(B)/stamps/scan
	$(call run_layout,4_scan,scan)

$(B)/stamps/place: $(B)/4_scan.odb FORCE
	$(call stamp,$< $(FUNC_SDCS) flow/place.tcl flow/port_cells.tcl flow/report.tcl $(LAYOUT_COMMON))
$(B)/5_place.odb: $(B)/stamps/place
	$(call run_layout,5_place,place)
	cat $(REPORTS_DIR)/place_summary.txt
	$(call port_cells,$(B)/5_place.def,place)

$(B)/5_place.v: $(B)/5_place.odb ;

$(B)/stamps/cts: $(B)/5_place.odb FORCE
	$(call stamp,$< $(FUNC_SDCS) flow/cts.tcl flow/report.tcl $(LAYOUT_COMMON))
$(B)/6_1_cts.odb: $(B)/stamps/cts
	$(call run_layout,6_1_cts,cts)
	cat $(REPORTS_DIR)/cts_summary.txt

$(B)/stamps/route: $(B)/6_1_cts.odb FORCE
	$(call stamp,$< $(FUNC_SDCS) flow/route.tcl $(LAYOUT_COMMON))
$(B)/6_2_route.odb: $(B)/stamps/route
	$(call run_layout,6_2_route,route)

$(B)/stamps/final: $(B)/6_2_route.odb FORCE
	$(call stamp,$< $(FUNC_SDCS) flow/final.tcl flow/report.tcl $(LAYOUT_COMMON))
$(B)/6_final.odb: $(B)/stamps/final
	$(call run_layout,6_final,final)
	cat $(REPORTS_DIR)/final_summary.txt
	$(call port_cells,$(B)/6_final.def,final)

$(B)/6_final.def $(B)/6_final.v $(B)/6_final.spef $(B)/6_final.sdc: $(B)/6_final.odb ;

$(B)/stamps/check: $(B)/5_place.odb FORCE
	$(call stamp,$< $(FUNC_SDCS) $(SHIFT_SDC) flow/check.tcl $(LAYOUT_COMMON))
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

# views of a level, written from its routed layout, one corner a session, with constraints that
# leave out the input driving cell. the func views keep the plain names that the top reads, and
# the shift views (<level>_shift_<corner>.lib) come from shift_view.sdc, with scan_en free.
export VIEWS_DIR := $(B)/views
VIEW_CORNERS := slow fast typical
SHIFT_VIEW_SDC := constraints/$(LEVEL)/shift_view.sdc
views: $(VIEWS_DIR)/$(LEVEL).lef $(VIEWS_DIR)/$(LEVEL).gds

$(B)/stamps/views: $(B)/6_final.odb FORCE
	$(call stamp,$< $(B)/6_final.spef $(wildcard constraints/$(LEVEL)/*.sdc) flow/views.tcl $(LAYOUT_COMMON))
$(VIEWS_DIR)/$(LEVEL).lef: $(B)/stamps/views
	mkdir -p $(VIEWS_DIR)/sdc $(LOGS_DIR)
	for file in constraints/$(LEVEL)/*.sdc; do \
	  grep -v '^set_driving_cell' $$file > $(VIEWS_DIR)/sdc/$$(basename $$file); \
	done
	export VIEW_MODE=func VIEW_SDC=$(VIEWS_DIR)/sdc/$(notdir $(FUNC_SDC)); for corner in $(VIEW_CORNERS); do \
	  export VIEW_CORNER=$$corner VIEW_NAME=$(LEVEL)_$$corner; \
	  $(call timed,views_$$corner,$(PNR_RUN) -log $(LOGS_DIR)/views_$$corner.log flow/views.tcl > /dev/null) || exit 1; \
	done
	export VIEW_MODE=shift VIEW_SDC=$(VIEWS_DIR)/sdc/$(notdir $(SHIFT_VIEW_SDC)); for corner in $(VIEW_CORNERS); do \
	  export VIEW_CORNER=$$corner VIEW_NAME=$(LEVEL)_shift_$$corner; \
	  $(call timed,views_shift_$$corner,$(PNR_RUN) -log $(LOGS_DIR)/views_shift_$$corner.log flow/views.tcl > /dev/null) || exit 1; \
	done
$(VIEWS_DIR)/$(LEVEL).gds: $(B)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# views of a level in either stepping from the parasitics of its whole sign-off run, as above, for the
# hand-off and the top's sign-off runs. the top's own layout and ECO keep the views above, which exist
# before the partitions' runs.
# STEPPING=c takes the c reduce and the b lanes
view_step = $(if $(filter b,$(STEPPING)),_b,$(if $(filter c,$(STEPPING)),$(if $(filter spmv_lane,$(1)),_b,_c)))
SIGNOFF_VIEW_CONFIG = $(LEVEL)$(call view_step,$(LEVEL))
SIGNOFF_VIEWS_DIR = build/$(SIGNOFF_VIEW_CONFIG)/signoff_views
SIGNOFF_VIEW_PARASITICS = build/signoff/$(SIGNOFF_VIEW_CONFIG)/parasitics
SIGNOFF_VIEW_SDCS_a := constraints/$(LEVEL)/*.sdc
SIGNOFF_VIEW_SDCS_b := constraints/$(LEVEL)/*.sdc eco/constraints/$(LEVEL)/*.sdc
SIGNOFF_VIEW_MODES_a := func:func.sdc shift:shift_view.sdc
SIGNOFF_VIEW_MODES_b := func:b_stepping.sdc shift:b_stepping_shift_view.sdc
SIGNOFF_VIEW_SDCS_c := $(SIGNOFF_VIEW_SDCS_b)
SIGNOFF_VIEW_MODES_c := $(SIGNOFF_VIEW_MODES_b)
signoff_view_macros = $(foreach level,$(PARTITIONS),build/$(level)$(call view_step,$(level))/signoff_views/$(level)_$(1).lib)
SIGNOFF_VIEW_MACRO_ENV = $(if $(filter $(LEVEL),$(PARTITIONS)),,MACRO_SLOW_LIBS="$(call signoff_view_macros,slow)" \
  MACRO_FAST_LIBS="$(call signoff_view_macros,fast)" MACRO_TYPICAL_LIBS="$(call signoff_view_macros,typical)")

SIGNOFF_VIEW_INPUTS = build/$(SIGNOFF_VIEW_CONFIG)/6_final.odb $(foreach corner,SS FF TT,$(SIGNOFF_VIEW_PARASITICS)/$(corner).spef) \
  $(wildcard $(SIGNOFF_VIEW_SDCS_$(STEPPING))) $(if $(filter $(LEVEL),$(PARTITIONS)),,$(foreach corner,$(VIEW_CORNERS),\
  $(call signoff_view_macros,$(corner)))) flow/views.tcl $(LAYOUT_COMMON)
signoff-views: $(SIGNOFF_VIEWS_DIR)/$(LEVEL).lef

build/$(SIGNOFF_VIEW_CONFIG)/stamps/signoff_views: FORCE
	@for file in $(SIGNOFF_VIEW_INPUTS); do test -f $$file \
	  || { echo "signoff-views $(SIGNOFF_VIEW_CONFIG): FAIL, missing $$file"; exit 1; }; done
	$(call stamp,$(SIGNOFF_VIEW_INPUTS))
$(SIGNOFF_VIEWS_DIR)/$(LEVEL).lef: build/$(SIGNOFF_VIEW_CONFIG)/stamps/signoff_views
	rm -rf $(SIGNOFF_VIEWS_DIR)
	mkdir -p $(SIGNOFF_VIEWS_DIR)/sdc
	for file in $(SIGNOFF_VIEW_SDCS_$(STEPPING)); do \
	  sed -e '/^set_driving_cell/d' -e 's|\.\./\.\./\.\./constraints/$(LEVEL)/||' $$file > $(SIGNOFF_VIEWS_DIR)/sdc/$$(basename $$file); \
	done
	for mode in $(SIGNOFF_VIEW_MODES_$(STEPPING)); do for corner in $(VIEW_CORNERS); do \
	  name=$(LEVEL)_$$corner; [ $${mode%%:*} = func ] || name=$(LEVEL)_shift_$$corner; \
	  RESULTS_DIR=build/$(SIGNOFF_VIEW_CONFIG) VIEWS_DIR=$(SIGNOFF_VIEWS_DIR) VIEW_PARASITICS=$(SIGNOFF_VIEW_PARASITICS) \
	  VIEW_MODE=$${mode%%:*} VIEW_SDC=$(SIGNOFF_VIEWS_DIR)/sdc/$${mode#*:} VIEW_CORNER=$$corner VIEW_NAME=$$name \
	  $(SIGNOFF_VIEW_MACRO_ENV) $(PNR_RUN) -log $(SIGNOFF_VIEWS_DIR)/$$name.log flow/views.tcl > /dev/null || exit 1; \
	done; done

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

# every level to GDS, then the whole sign-off of each level in every stepping, the own checks of
# each stepping and the hand-off views. a step starts once what it reads is there: a level's b ECO
# reads the parasitics of its a run, the top's ECO the partitions' b views, a b run its ECO, and the
# top's runs the partitions' runs of the same stepping (their levels check). each step leaves its
# exit status under build/signoff/status, and every log is shown when all have ended.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, and SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
export SIGNOFF_FLAGS
B_SIGNOFF_FLAGS = -D a_root=$(A_ROOT) -D b_root=$(ECO_ROOT)
SIGNOFF_STATUS := build/signoff/status
SIGNOFF_STEPS := eco_spmv_lane eco_spmv_reduce eco_spmv_top spmv_lane spmv_reduce views spmv_top \
  spmv_lane_b spmv_reduce_b views-b spmv_top_b c_eco spmv_reduce_c views-c spmv_top_c checks checks-b checks-c \
  ir-alignments

# $(call signoff_step,STEP,COMMAND) runs a step with its log and keeps its status
signoff_step = $(2) > build/signoff/$(1).log 2>&1; echo $$? > $(SIGNOFF_STATUS)/$(1)
# $(call signoff_run,CONFIGURATION,EXTRA FLAGS) runs a whole sign-off
signoff_run = $(call signoff_step,$(1),signoff run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_FLAGS) $(2) \
  --out build/signoff/$(1))

$(SIGNOFF_STATUS)/spmv_lane $(SIGNOFF_STATUS)/spmv_reduce:
	$(call signoff_run,$(@F))

# the top's runs read the partitions' views written from those partitions' runs
signoff_views = ($(foreach level,$(PARTITIONS),$(MAKE) --no-print-directory LEVEL=$(level) STEPPING=$(1) signoff-views &&) true)
$(SIGNOFF_STATUS)/spmv_top: $(SIGNOFF_STATUS)/spmv_lane $(SIGNOFF_STATUS)/spmv_reduce
	$(call signoff_step,views,$(call signoff_views,a))
	if [ "$$(cat $(SIGNOFF_STATUS)/views)" = 0 ]; then $(call signoff_run,$(@F)); \
	else echo "not run, the partitions' views failed" > build/signoff/$(@F).log; echo 1 > $@; fi
$(SIGNOFF_STATUS)/eco_%: $(SIGNOFF_STATUS)/%
	if [ "$$(cat $<)" = 0 ]; then $(call signoff_step,$(@F),$(ECO_MAKE) -j1 LEVEL=$* eco); \
	else echo "not run, the a run of $* failed" > build/signoff/$(@F).log; echo 1 > $@; fi
$(SIGNOFF_STATUS)/eco_spmv_top: $(SIGNOFF_STATUS)/eco_spmv_lane $(SIGNOFF_STATUS)/eco_spmv_reduce
$(SIGNOFF_STATUS)/%_b: $(SIGNOFF_STATUS)/eco_%
	if [ "$$(cat $<)" = 0 ]; then $(call signoff_run,$(@F),$(B_SIGNOFF_FLAGS)); \
	else echo "not run, the ECO of $* failed" > build/signoff/$(@F).log; echo 1 > $@; fi
$(SIGNOFF_STATUS)/views-b: $(SIGNOFF_STATUS)/spmv_lane_b $(SIGNOFF_STATUS)/spmv_reduce_b
	$(call signoff_step,views-b,$(call signoff_views,b))
$(SIGNOFF_STATUS)/spmv_top_b: $(SIGNOFF_STATUS)/eco_spmv_top $(SIGNOFF_STATUS)/views-b
	if [ "$$(cat $<)" != 0 ]; then echo "not run, the ECO of spmv_top failed" > build/signoff/$(@F).log; echo 1 > $@; \
	elif [ "$$(cat $(SIGNOFF_STATUS)/views-b)" != 0 ]; then \
	  echo "not run, the partitions' b views failed" > build/signoff/$(@F).log; echo 1 > $@; \
	else $(call signoff_run,$(@F),$(B_SIGNOFF_FLAGS)); fi

# the c stepping: the reduce's metal ECO on its b database, once the b run has passed and left its
# parasitics, then its run, and the top's, beside the top's b run, with the c reduce's views and the
# top's c GDS
$(SIGNOFF_STATUS)/c_eco: $(SIGNOFF_STATUS)/spmv_reduce_b
	if [ "$$(cat $<)" = 0 ]; then $(call signoff_step,$(@F),$(MAKE) -j1 LEVEL=spmv_reduce c-synth c-eco); \
	else echo "not run, the b run of spmv_reduce failed" > build/signoff/$(@F).log; echo 1 > $@; fi
$(SIGNOFF_STATUS)/spmv_reduce_c: $(SIGNOFF_STATUS)/c_eco
	if [ "$$(cat $<)" = 0 ]; then $(call signoff_run,$(@F),$(B_SIGNOFF_FLAGS)); \
	else echo "not run, the c ECO failed" > build/signoff/$(@F).log; echo 1 > $@; fi
$(SIGNOFF_STATUS)/spmv_top_c: $(SIGNOFF_STATUS)/spmv_reduce_c $(SIGNOFF_STATUS)/eco_spmv_top $(SIGNOFF_STATUS)/views-b
	$(call signoff_step,views-c,$(MAKE) --no-print-directory LEVEL=spmv_reduce c-top \
	  && $(MAKE) --no-print-directory LEVEL=spmv_reduce STEPPING=c signoff-views)
	if [ "$$(cat $<)" != 0 ]; then echo "not run, the c run of spmv_reduce failed" > build/signoff/$(@F).log; echo 1 > $@; \
	elif [ "$$(cat $(SIGNOFF_STATUS)/eco_spmv_top)" != 0 ]; then echo "not run, the ECO of spmv_top failed" > build/signoff/$(@F).log; echo 1 > $@; \
	elif [ "$$(cat $(SIGNOFF_STATUS)/views-b)" != 0 ] || [ "$$(cat $(SIGNOFF_STATUS)/views-c)" != 0 ]; then \
	  echo "not run, the partitions' views failed" > build/signoff/$(@F).log; echo 1 > $@; \
	else $(call signoff_run,$(@F),$(B_SIGNOFF_FLAGS)); fi

$(SIGNOFF_STATUS)/checks: $(SIGNOFF_STATUS)/spmv_top
	$(call signoff_step,$(@F),$(MAKE) -j1 checks)
$(SIGNOFF_STATUS)/checks-b: $(SIGNOFF_STATUS)/spmv_top_b
	$(call signoff_step,$(@F),$(MAKE) -j1 checks-b)
$(SIGNOFF_STATUS)/checks-c: $(SIGNOFF_STATUS)/spmv_top_c
	$(call signoff_step,$(@F),$(MAKE) -j1 checks-c)

# the top's drop at the bump alignments that its configuration does not hold, against the one it holds
$(SIGNOFF_STATUS)/ir-alignments: $(SIGNOFF_STATUS)/spmv_top
	$(call signoff_step,$(@F),$(MAKE) -j1 ir-alignments)

signoff-steps: $(SIGNOFF_STATUS)/checks $(SIGNOFF_STATUS)/checks-b $(SIGNOFF_STATUS)/checks-c $(SIGNOFF_STATUS)/ir-alignments

signoff: final-all
	rm -rf $(SIGNOFF_STATUS)
	mkdir -p $(SIGNOFF_STATUS)
	status=0; failed=""; \
	$(MAKE) --no-print-directory -j 4 signoff-steps; \
	for step in $(SIGNOFF_STEPS); do \
	  [ "$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null)" = 0 ] || { status=1; failed="$$failed $$step"; }; \
	done; \
	$(MAKE) handoff > build/signoff/handoff.log 2>&1 || { status=1; failed="$$failed handoff"; }; \
	$(MAKE) clock-slew > build/signoff/clock-slew.log 2>&1 || { status=1; failed="$$failed clock-slew"; }; \
	$(MAKE) sram-timing-all > build/signoff/sram-timing.log 2>&1 || { status=1; failed="$$failed sram-timing"; }; \
	$(MAKE) check-cases > build/signoff/check-cases.log 2>&1 || { status=1; failed="$$failed check-cases"; }; \
	$(ECO_MAKE) eco-gap > build/signoff/eco-gap.log 2>&1 || { status=1; failed="$$failed eco-gap"; }; \
	for log in $(SIGNOFF_STEPS) handoff clock-slew sram-timing check-cases eco-gap; do \
	  echo "== $$log"; cat build/signoff/$$log.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL,$$failed"; else echo "signoff: PASS"; fi; \
	exit $$status

# the hand-off views of every level in both steppings (scripts/handoff.py), into build/handoff/<configuration>:
# layout, abstract, timing models of both modes at three corners, netlist, and sign-off's parasitics and constraints.
# the timing models, the parasitics and the constraints come from the whole sign-off runs under build/signoff,
# and it fails without them.
handoff:
	$(foreach level,$(LEVELS),$(MAKE) LEVEL=$(level) signoff-views && $(MAKE) LEVEL=$(level) STEPPING=b signoff-views &&) true
	$(foreach level,$(C_LEVELS),$(MAKE) LEVEL=$(level) STEPPING=c signoff-views &&) true
	$(PYTHON) scripts/handoff.py --levels $(LEVELS) --c-levels $(C_LEVELS) --out build/handoff

# the worst clock pin slew of each configuration at each corner, as its sign-off run read it
clock-slew:
	$(PYTHON) scripts/clock_slew.py --runs build/signoff --limit 80 \
	  --configurations $(LEVELS) $(addsuffix _b,$(LEVELS)) $(addsuffix _c,$(C_LEVELS)) > build/signoff/clock_slew.txt; \
	  status=$$?; cat build/signoff/clock_slew.txt; exit $$status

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

# the c stepping's rtl, model and testbench, patched copies of the frozen files, and its layout
include eco/c_stepping.mk
include eco/c_layout.mk
