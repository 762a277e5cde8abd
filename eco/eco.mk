# read once, whether the Makefile includes this file or make is given both
ifndef eco_mk
eco_mk := 1

# the b stepping of a level is an ECO on its routed a database, which it only reads.
# with several levels in one call, point the roots elsewhere, since A_DIR and ECO_DIR
# given on the command line would hold for every level.
A_ROOT ?= build
A_DIR ?= $(A_ROOT)/$(LEVEL)
ECO_ROOT ?= build
ECO_DIR ?= $(ECO_ROOT)/$(LEVEL)_b
ECO_MAKE = $(MAKE) --no-print-directory -f Makefile -f eco/eco.mk

ECO_SDC := eco/constraints/$(LEVEL)/b_stepping.sdc
ECO_SHIFT_SDC := eco/constraints/$(LEVEL)/b_stepping_shift.sdc

# the ECO starts from the parasitics of the level's a sign-off run, each corner's file with its corner
SIGNOFF_ROOT ?= build/signoff
ECO_PARASITICS ?= $(SIGNOFF_ROOT)/$(LEVEL)/parasitics
ECO_SIGNOFF_SPEFS := $(foreach corner,SS FF TT,$(ECO_PARASITICS)/$(corner).spef)
ECO_SPEFS := $(foreach corner,SS FF TT,$(ECO_DIR)/parasitics/$(corner).spef)
ECO_SIGNOFF_REPORT = $(dir $(ECO_PARASITICS))report.json

# hold is repaired past the b uncertainty by 3 ps at every level. sign-off read the write address of a
# reduce register file 2.24 ps worse than the ECO did on the b layouts of run 031 (make eco-gap), and 3 ps
# is that gap rounded up. the top's stream inputs take 3 ps more, since the ECO takes their budgets from
# one register for both corners. the extra is set for the top in its own make and never exported, so no
# partition takes it.
ECO_HOLD_MARGIN = 3
ECO_INPUT_HOLD_PORTS = $(if $(filter $(LEVEL),$(PARTITIONS)),,s_val_* s_desc_*)
ECO_INPUT_HOLD_EXTRA = 3
export ECO_SLEW_MARGIN ?= 0
export ECO_ROUNDS ?= 3
export ECO_SLEW_BUFFER := BUFx4_ASAP7_75t_L

# an input port whose slew from the BUFx2 that the constraints assume is over half the limit
# gets a buffer at its pin. two lane inputs were such, and their view limits of 72 and 81 ps lay
# under the 99.5 and 91 ps with which the neighbouring lane drives them at the top.
export ECO_PORT_SLEW := 50

# the specification allows the ECO to add, resize or swap 4% of the instances of a level
ECO_CHANGES_MAX := 4

# at the top the partitions are the b views of their own ECOs
ifneq ($(filter $(LEVEL),$(PARTITIONS)),)
ECO_MACRO_LEFS := $(MACRO_LEFS)
ECO_MACRO_LIBS := $(MACRO_LIBS)
ECO_MACRO_GDS := $(MACRO_GDS)
ECO_MACRO_ENV :=
else
ECO_PARTITION_VIEWS := $(foreach level,$(PARTITIONS),$(ECO_ROOT)/$(level)_b/views/$(level))
ECO_MACRO_LEFS := $(addsuffix .lef,$(ECO_PARTITION_VIEWS))
ECO_MACRO_LIBS := $(foreach corner,slow fast typical,$(addsuffix _$(corner).lib,$(ECO_PARTITION_VIEWS)))
ECO_MACRO_GDS := $(addsuffix .gds,$(ECO_PARTITION_VIEWS))
ECO_MACRO_ENV := MACRO_LEFS="$(ECO_MACRO_LEFS)" \
  MACRO_LIBS="$(addsuffix _slow.lib,$(ECO_PARTITION_VIEWS))" \
  MACRO_SLOW_LIBS="$(addsuffix _slow.lib,$(ECO_PARTITION_VIEWS))" \
  MACRO_FAST_LIBS="$(addsuffix _fast.lib,$(ECO_PARTITION_VIEWS))" \
  MACRO_TYPICAL_LIBS="$(addsuffix _typical.lib,$(ECO_PARTITION_VIEWS))"

$(ECO_MACRO_LEFS) $(ECO_MACRO_LIBS) $(ECO_MACRO_GDS): eco-partition-views ;
endif

ECO_COMMON := flow/open.tcl $(FLOW_MAKE) eco/eco.mk $(ECO_MACRO_LEFS) $(ECO_MACRO_LIBS)
ECO_RUN = $(ECO_MACRO_ENV) $(PNR_RUN)

eco_timed = mkdir -p $(ECO_DIR)/logs && \
  start=$$(date +%s) && $(2) && echo "$(1) $$(( $$(date +%s) - start ))" >> $(ECO_DIR)/logs/times.txt

.PHONY: eco eco-views eco-all eco-partition-views eco-cases eco-spef-cases eco-spef-coupled-case eco-spef-units-case \
  eco-parasitics-case eco-gap-case signoff-b eco-gap eco-gap-level

# repair, placement and routing on the a database
$(ECO_DIR)/stamps/eco: $(A_DIR)/6_final.odb $(ECO_SIGNOFF_SPEFS) $(ECO_MACRO_LIBS) FORCE
	$(call stamp,$(A_DIR)/6_final.odb $(ECO_SIGNOFF_SPEFS) $(ECO_SIGNOFF_REPORT) $(ECO_SDC) $(ECO_SHIFT_SDC) \
	  $(wildcard constraints/$(LEVEL)/*.sdc) eco/b_stepping.tcl eco/hold_endpoints.tcl eco/spef_nets.py $(ECO_COMMON))
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/stamps/eco
	$(PYTHON) eco/spef_nets.py layout $(A_DIR)/6_final.def $(ECO_SIGNOFF_SPEFS) --report $(ECO_SIGNOFF_REPORT)
	$(call eco_timed,b_stepping,A_DIR=$(A_DIR) ECO_DIR=$(ECO_DIR) FUNC_SDC=$(ECO_SDC) \
	  ECO_PARASITICS=$(ECO_PARASITICS) PYTHON=$(PYTHON) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_INPUT_HOLD_EXTRA=$(ECO_INPUT_HOLD_EXTRA) ECO_INPUT_HOLD_PORTS="$(ECO_INPUT_HOLD_PORTS)" \
	  $(ECO_RUN) -log $(ECO_DIR)/logs/b_stepping.log eco/b_stepping.tcl > /dev/null) \
	  || { grep "^b_stepping:" $(ECO_DIR)/logs/b_stepping.log; tail -5 $(ECO_DIR)/logs/b_stepping.log; exit 1; }
	grep "^b_stepping: round" $(ECO_DIR)/logs/b_stepping.log
	paste $(ECO_DIR)/reports/start_summary.txt $(ECO_DIR)/reports/eco_summary.txt

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef $(ECO_DIR)/6_final.sdc $(ECO_SPEFS): $(ECO_DIR)/6_final.odb ;

# cells added, resized and swapped, and the targets that sign-off does not measure. a report that
# fails stays beside its target for reading.
$(ECO_DIR)/stamps/changes: $(ECO_DIR)/6_final.odb FORCE
	$(call stamp,$(A_DIR)/6_final.def $(ECO_DIR)/6_final.def eco/count_changes.py $(CELL_LEFS) $(ECO_COMMON))
$(ECO_DIR)/reports/changes.txt: $(ECO_DIR)/stamps/changes
	$(PYTHON) eco/count_changes.py $(A_DIR)/6_final.def $(ECO_DIR)/6_final.def --lef $(CELL_LEFS) $(ECO_MACRO_LEFS) \
	  --changes-max $(ECO_CHANGES_MAX) --slvt-max $(SLVT_SHARE_MAX) --hold-max $(HOLD_BUFFER_SHARE_MAX) > $@.new; \
	  status=$$?; sed -n '1,/^count_changes:/p' $@.new; [ $$status -eq 0 ] && mv $@.new $@

# the layout with the kit's cells and, at the top, the partitions' b layouts
$(ECO_DIR)/stamps/gds: $(ECO_DIR)/6_final.odb $(ECO_MACRO_GDS) FORCE
	$(call stamp,$(ECO_DIR)/6_final.def $(ECO_MACRO_GDS) flow/gds.py $(FLOW_MAKE))
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/stamps/gds
	$(call eco_timed,6_final_gds,$(STREAM_RUN) -rd tech=$(STREAM_TECH) -rd design=$(ECO_DIR)/6_final.def \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(ECO_MACRO_LEFS))" -rd layouts="$(CELL_GDS) $(ECO_MACRO_GDS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd output=$@ -r flow/gds.py > $(ECO_DIR)/logs/6_final_gds.log) \
	  || { cat $(ECO_DIR)/logs/6_final_gds.log; exit 1; }

$(ECO_DIR)/stamps/image: $(ECO_DIR)/6_final.odb FORCE
	$(call stamp,$(ECO_DIR)/6_final.def flow/image.tcl)
$(ECO_DIR)/reports/$(LEVEL)_b_final.png: $(ECO_DIR)/stamps/image
	IMAGE_DEF=$(ECO_DIR)/6_final.def IMAGE_FILE=$@ IMAGE_SIZE=800 IMAGE_WIRES=1 MACRO_LEFS="$(ECO_MACRO_LEFS)" \
	  $(VIEWER_RUN) -log $(ECO_DIR)/logs/final_image.log flow/image.tcl > /dev/null

# a level's views for the b stepping, both modes one corner a session, as for the a stepping, on
# sign-off's parasitics of the corner with the ECO's nets. the b constraints source the copies
# without the input driving cell beside them.
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_SHIFT_VIEW_SDC := eco/constraints/$(LEVEL)/b_stepping_shift_view.sdc

$(ECO_DIR)/stamps/views: $(ECO_DIR)/6_final.odb FORCE
	$(call stamp,$< $(ECO_SPEFS) $(wildcard constraints/$(LEVEL)/*.sdc) \
	  $(wildcard eco/constraints/$(LEVEL)/*.sdc) flow/views.tcl $(ECO_COMMON))
$(ECO_VIEWS_DIR)/$(LEVEL).lef: $(ECO_DIR)/stamps/views
	mkdir -p $(ECO_VIEWS_DIR)/sdc
	for file in constraints/$(LEVEL)/*.sdc eco/constraints/$(LEVEL)/*.sdc; do \
	  sed -e '/^set_driving_cell/d' -e 's|\.\./\.\./\.\./constraints/$(LEVEL)/||' $$file \
	    > $(ECO_VIEWS_DIR)/sdc/$$(basename $$file); \
	done
	export RESULTS_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_PARASITICS=$(ECO_DIR)/parasitics VIEW_MODE=func VIEW_SDC=$(ECO_VIEWS_DIR)/sdc/$(notdir $(ECO_SDC)); \
	for corner in $(VIEW_CORNERS); do \
	  export VIEW_CORNER=$$corner VIEW_NAME=$(LEVEL)_$$corner; \
	  $(call eco_timed,views_$$corner,$(ECO_RUN) -log $(ECO_DIR)/logs/views_$$corner.log flow/views.tcl > /dev/null) || exit 1; \
	done
	export RESULTS_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_PARASITICS=$(ECO_DIR)/parasitics VIEW_MODE=shift VIEW_SDC=$(ECO_VIEWS_DIR)/sdc/$(notdir $(ECO_SHIFT_VIEW_SDC)); \
	for corner in $(VIEW_CORNERS); do \
	  export VIEW_CORNER=$$corner VIEW_NAME=$(LEVEL)_shift_$$corner; \
	  $(call eco_timed,views_shift_$$corner,$(ECO_RUN) -log $(ECO_DIR)/logs/views_shift_$$corner.log flow/views.tcl > /dev/null) || exit 1; \
	done
$(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/$(LEVEL)_$(corner).lib): $(ECO_VIEWS_DIR)/$(LEVEL).lef ;
$(ECO_VIEWS_DIR)/$(LEVEL).gds: $(ECO_DIR)/6_final.gds
	cp $< $@

eco-views: $(ECO_VIEWS_DIR)/$(LEVEL).lef $(ECO_VIEWS_DIR)/$(LEVEL).gds

# a level's b database, and a partition's views
eco: $(ECO_DIR)/6_final.gds $(ECO_DIR)/reports/changes.txt $(ECO_DIR)/reports/$(LEVEL)_b_final.png \
  $(if $(filter $(LEVEL),$(PARTITIONS)),eco-views)

eco-partition-views:
	$(foreach level,$(PARTITIONS),$(ECO_MAKE) LEVEL=$(level) eco-views &&) true

# all levels, partitions first
eco-all:
	$(foreach level,$(LEVELS),$(ECO_MAKE) LEVEL=$(level) eco &&) true

# sign-off of the b stepping alone, after the a runs whose parasitics the ECOs read: the partitions
# side by side, then the top
signoff-b: eco-all
	mkdir -p $(SIGNOFF_STATUS)
	{ $(call signoff_run,spmv_lane_b,$(B_SIGNOFF_FLAGS)); } & { $(call signoff_run,spmv_reduce_b,$(B_SIGNOFF_FLAGS)); } & wait; \
	$(call signoff_run,spmv_top_b,$(B_SIGNOFF_FLAGS)); \
	status=0; for config in spmv_lane_b spmv_reduce_b spmv_top_b; do \
	  cat build/signoff/$$config.log; [ "$$(cat $(SIGNOFF_STATUS)/$$config)" = 0 ] || status=1; \
	done; \
	exit $$status

# the ECO's hold at FF of each endpoint against the same endpoint in the tables of the level's whole
# b sign-off run, which must not read worse by more than the margin
ECO_GAP_SIGNOFF_RUN = $(SIGNOFF_ROOT)/$(LEVEL)_b
ECO_GAP_REPORTS = $(ECO_DIR)/reports

eco-gap-level:
	@test -f $(ECO_GAP_REPORTS)/hold_endpoints_fast.txt || { echo "hold_gap: FAIL, missing $(ECO_GAP_REPORTS)/hold_endpoints_fast.txt"; exit 1; }
	@echo "hold gap $(LEVEL)_b: sign-off run $(ECO_GAP_SIGNOFF_RUN)"
	@$(PYTHON) eco/hold_gap.py $(ECO_GAP_REPORTS)/hold_endpoints_fast.txt $(ECO_GAP_SIGNOFF_RUN) \
	  --margin $(ECO_HOLD_MARGIN) > $(ECO_GAP_REPORTS)/hold_gap.txt; \
	  status=$$?; cat $(ECO_GAP_REPORTS)/hold_gap.txt; exit $$status

# every level, after the b sign-off runs
eco-gap:
	@failed=0; for level in $(LEVELS); do $(ECO_MAKE) LEVEL=$$level eco-gap-level || failed=1; done; exit $$failed

# the count must fail a layout that moved a flop and an SRAM and resized too many cells, one whose
# port buffer took a hold cell's master, and one that wired a spare cell into the logic
ECO_CASES_DIR := build/checks/cases/eco

eco-cases:
	@mkdir -p $(ECO_CASES_DIR)
	@if $(PYTHON) eco/count_changes.py tests/cases/eco/start.def tests/cases/eco/moved.def \
	  --lef $(CELL_LEFS) $(LEF_DIR)/fakeram_256x64.lef --changes-max $(ECO_CHANGES_MAX) \
	  --slvt-max $(SLVT_SHARE_MAX) --hold-max $(HOLD_BUFFER_SHARE_MAX) > $(ECO_CASES_DIR)/moved.log; then \
	  cat $(ECO_CASES_DIR)/moved.log; echo "moved: the count passed a bad layout"; exit 1; \
	fi
	@grep "^count_changes: FAIL, .*frozen instances moved" $(ECO_CASES_DIR)/moved.log \
	  || { cat $(ECO_CASES_DIR)/moved.log; echo "moved: no failure for the moved flop"; exit 1; }
	@if $(PYTHON) eco/count_changes.py tests/cases/eco/spare_start.def tests/cases/eco/spare_used.def \
	  --lef $(CELL_LEFS) --changes-max $(ECO_CHANGES_MAX) --slvt-max $(SLVT_SHARE_MAX) \
	  --hold-max $(HOLD_BUFFER_SHARE_MAX) > $(ECO_CASES_DIR)/spare_used.log; then \
	  cat $(ECO_CASES_DIR)/spare_used.log; echo "spare_used: the count passed a used spare cell"; exit 1; \
	fi
	@grep "^count_changes: FAIL, .*spare cell changes, first spare_nand2_0_0/A on _0412_" $(ECO_CASES_DIR)/spare_used.log \
	  || { cat $(ECO_CASES_DIR)/spare_used.log; echo "spare_used: no failure for the used spare"; exit 1; }
	@if $(PYTHON) eco/count_changes.py tests/cases/eco/start.def tests/cases/eco/port_resized.def \
	  --lef $(CELL_LEFS) $(LEF_DIR)/fakeram_256x64.lef --changes-max $(ECO_CHANGES_MAX) \
	  --slvt-max $(SLVT_SHARE_MAX) --hold-max $(HOLD_BUFFER_SHARE_MAX) > $(ECO_CASES_DIR)/port_resized.log; then \
	  cat $(ECO_CASES_DIR)/port_resized.log; echo "port_resized: the count passed a port buffer of another master"; exit 1; \
	fi
	@grep "^count_changes: FAIL, .*1 port buffers changed master, first rebuffer4" $(ECO_CASES_DIR)/port_resized.log \
	  || { cat $(ECO_CASES_DIR)/port_resized.log; echo "port_resized: no failure for the port buffer"; exit 1; }

# the ECO must refuse parasitics of another layout, here the lane's b run against its a layout
eco-cases: eco-parasitics-case
eco-parasitics-case:
	@mkdir -p $(ECO_CASES_DIR)
	@if $(PYTHON) eco/spef_nets.py layout build/spmv_lane/6_final.def $(SIGNOFF_ROOT)/spmv_lane_b/parasitics/FF.spef \
	  --report $(SIGNOFF_ROOT)/spmv_lane/report.json > $(ECO_CASES_DIR)/other_layout.log 2>&1; then \
	  echo "other_layout: the ECO took the b layout's parasitics for the a layout"; exit 1; fi
	@grep "^spef_nets: FAIL, .* is not of build/spmv_lane/6_final.def" $(ECO_CASES_DIR)/other_layout.log \
	  || { cat $(ECO_CASES_DIR)/other_layout.log; echo "other_layout: no failure for the b layout's parasitics"; exit 1; }

# the gap check must fail an SRAM pin that sign-off reads 3.5 ps worse than the ECO
eco-cases: eco-gap-case
eco-gap-case:
	@mkdir -p $(ECO_CASES_DIR)
	@if $(PYTHON) eco/hold_gap.py tests/cases/eco/hold_gap/eco.txt tests/cases/eco/hold_gap/signoff.txt \
	  --margin $(ECO_HOLD_MARGIN) > $(ECO_CASES_DIR)/hold_gap.log 2>&1; then \
	  cat $(ECO_CASES_DIR)/hold_gap.log; echo "hold_gap: the check passed a gap over the margin"; exit 1; fi
	@grep "^hold_gap: FAIL, worst gap +3.500 ps at u_ram0.u_sram/we_in" $(ECO_CASES_DIR)/hold_gap.log \
	  || { cat $(ECO_CASES_DIR)/hold_gap.log; echo "hold_gap: no failure for the SRAM pin"; exit 1; }

# a second read_spef replaces the nets that it names alone, and the merge gives the same. the spoilt
# case puts a net into the second file that should keep sign-off's value, and the subset must fail
# on a net that the extraction lacks.
SPEF_CASE = SPEF_CASE_DIR=$(ECO_CASES_DIR)/$(1) SPEF_CASE_NETS="$(2)" SPEF_CASE_EXPECT=b PYTHON=$(PYTHON) \
  $(PNR_RUN) -log $(ECO_CASES_DIR)/$(1).log tests/cases/eco/spef_replace.tcl > /dev/null

eco-cases: eco-spef-cases
eco-spef-cases:
	@mkdir -p $(ECO_CASES_DIR)
	@$(call SPEF_CASE,spef_replace,b) || { grep "^spef_replace:" $(ECO_CASES_DIR)/spef_replace.log; exit 1; }
	@grep "^spef_replace: PASS" $(ECO_CASES_DIR)/spef_replace.log
	@if $(call SPEF_CASE,spef_spoilt,a b); then echo "spef_spoilt: the case passed a net that lost sign-off's value"; exit 1; fi
	@grep "^spef_replace: FAIL, a reads" $(ECO_CASES_DIR)/spef_spoilt.log \
	  || { tail -5 $(ECO_CASES_DIR)/spef_spoilt.log; echo "spef_spoilt: no failure for net a"; exit 1; }
	@echo absent > $(ECO_CASES_DIR)/absent.txt
	@if $(PYTHON) eco/spef_nets.py subset tests/cases/eco/spef/extraction.spef --nets $(ECO_CASES_DIR)/absent.txt \
	  --out $(ECO_CASES_DIR)/absent.spef > $(ECO_CASES_DIR)/absent.log 2>&1; then \
	  echo "absent: the subset passed a net that the extraction lacks"; exit 1; fi
	@grep "^spef_nets: FAIL, 1 listed nets are not in" $(ECO_CASES_DIR)/absent.log

# a kept net that couples to a replaced one keeps that capacitance to ground, and files of other units
# do not merge
ECO_SPEF_MERGE = $(PYTHON) $(ECO_SPEF_NETS) merge $(1) tests/cases/eco/spef/$(2) --nets $(ECO_CASES_DIR)/b.txt \
  --out $(ECO_CASES_DIR)/$(3).spef > $(ECO_CASES_DIR)/$(3).log 2>&1
ECO_SPEF_NETS ?= eco/spef_nets.py
COUPLED_NET_A = awk '/^\*D_NET \*1 /,/^\*END/' $(ECO_CASES_DIR)/coupled.spef

eco-spef-cases: eco-spef-coupled-case eco-spef-units-case
eco-spef-coupled-case:
	@mkdir -p $(ECO_CASES_DIR)
	@echo b > $(ECO_CASES_DIR)/b.txt
	@$(call ECO_SPEF_MERGE,tests/cases/eco/spef/signoff_coupled.spef,extraction.spef,coupled) \
	  || { cat $(ECO_CASES_DIR)/coupled.log; exit 1; }
	@if $(COUPLED_NET_A) | grep -q '\*2:'; then \
	  echo "coupled: net a keeps a coupling to a node of the replaced net b"; exit 1; fi
	@$(COUPLED_NET_A) | grep -qx '2 \*1:1 0.0005' || { echo "coupled: net a lost its coupling capacitance"; exit 1; }
	@echo "coupled: PASS, net a holds its 0.5 fF to b as ground capacitance"
eco-spef-units-case:
	@mkdir -p $(ECO_CASES_DIR)
	@echo b > $(ECO_CASES_DIR)/b.txt
	@if $(call ECO_SPEF_MERGE,tests/cases/eco/spef/signoff.spef,extraction_femtofarad.spef,units); then \
	  echo "units: the merge passed an extraction in fF against sign-off's pF"; exit 1; fi
	@grep "^spef_nets: FAIL, units differ" $(ECO_CASES_DIR)/units.log \
	  || { cat $(ECO_CASES_DIR)/units.log; echo "units: no failure for the units"; exit 1; }

endif
