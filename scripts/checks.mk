CHECKS_DIR := build/checks
export SIM_RUN := tools/checks/simulate.sh
export PNR_RUN

# the a stepping, or with STEPPING=b the b stepping's ECO of every level, whose results go to build/checks/b.
# STEPPING=c takes the c reduce and the b lanes and top, and the sign-off runs of the c configurations.
STEPPING ?= a
level_step = $(if $(filter b,$(STEPPING)),_b,$(if $(filter c,$(STEPPING)),$(if $(filter spmv_reduce,$(1)),_c,_b)))
run_step = $(if $(filter c,$(STEPPING)),$(if $(filter spmv_lane,$(1)),_b,_c),$(call level_step,$(1)))
STEP := $(call level_step,$(LEVEL))
CHECKS_OUT := $(CHECKS_DIR)$(if $(filter a,$(STEPPING)),,/$(STEPPING))

# the routed netlists and databases, or the placed ones with CHECK_STAGE=5_place
CHECK_STAGE ?= 6_final
checked = build/$(1)$(call level_step,$(1))/$(CHECK_STAGE).$(2)
comma := ,

# run time of each check, in seconds
CHECK_TIMES ?= $(CHECKS_OUT)/times.txt
check_timed = start=$$(date +%s); $(2); status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start ))" >> $(CHECK_TIMES); exit $$status

.PHONY: hold-groups sram-timing sram-timing-all check-scan-enable checks checks-b checks-c check-scan check-scan-all check-reset check-flat-timing check-targets \
  check-targets-all check-floorplan-routed check-bump-pattern parasitics hold-near-pins hold-near-pins-level \
  check-port-loads check-port-cells

# cell models, from the slow Liberty files
# Liberty gives the clock gate as a state table, which the reader skips, so its model comes from tb/cells.
# taps, fillers and decaps have no function, and get empty models in case a netlist lists them.
CELL_MODELS := $(CHECKS_DIR)/cells/cells.v
SIM_MODELS := $(CELL_MODELS) tb/cells/ICGx2_ASAP7_75t_L.sv models/fakeram_256x64.sv models/fakeregfile_128x64.sv

$(CELL_MODELS): $(SLOW_LIBS) $(CELL_LEFS)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(SLOW_LIBS); write_verilog -noattr $@.new"
	awk '/^MACRO / { name = $$2 } /CLASS CORE (SPACER|WELLTAP)/ { print "module " name " ();\nendmodule" }' \
	  $(CELL_LEFS) >> $@.new
	mv $@.new $@

# scan shift
# the top's chains 2 to 11 run through the partition copies in this order, two chains each.
# the b stepping shifts through the a stepping's chains, since the ECO keeps every flop.
SCAN_NETLIST = $(call checked,$(LEVEL),v)
SCAN_CHAINS = $(REPORTS_DIR)/scan_chains.txt
SCAN_OUT = $(CHECKS_OUT)/$(LEVEL)/scan
scan_partition = --partition $(1) $(call checked,$(2),v) build/$(2)/reports/scan_chains.txt
SCAN_PARTITIONS_spmv_top = \
  $(call scan_partition,u_lane0$(comma)u_lane1$(comma)u_lane2$(comma)u_lane3,spmv_lane) \
  $(call scan_partition,u_reduce,spmv_reduce)

check-scan: $(CELL_MODELS)
	@mkdir -p $(CHECKS_OUT)
	@$(call check_timed,check-scan-$(LEVEL),$(PYTHON) scripts/check_scan.py --level $(LEVEL) \
	  --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) $(SCAN_PARTITIONS_$(LEVEL)) \
	  --models $(SIM_MODELS) --testbench scripts/scan_shift_tb.sv --stepping $(STEPPING) --out $(SCAN_OUT))

check-scan-all:
	@failed=0; \
	for level in $(LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level check-scan || failed=1; done; \
	exit $$failed

# reset of the top in four states, on the routed netlists or, with RESET_DESIGN=rtl, on the RTL.
# the RTL runs without its assertions, because some of them sample the registered reset at the first
# edge, while it is still unknown, and the bench of sign-off owns them.
RESET_DESIGN ?= netlist
RESET_FILES_netlist = $(SIM_MODELS) $(foreach level,$(LEVELS),$(call checked,$(level),v))
RESET_FILES_rtl = $(filter-out $(CELL_MODELS),$(SIM_MODELS)) $(RTL_FILES)
RESET_OPTIONS_rtl = --no-assertions
RESET_OUT = $(CHECKS_OUT)/spmv_top/reset_$(RESET_DESIGN)

check-reset: $(CELL_MODELS)
	@mkdir -p $(CHECKS_OUT)
	@$(call check_timed,check-reset,$(PYTHON) scripts/check_reset.py --design "$(RESET_DESIGN)$(if $(STEP),$(comma) $(STEPPING) stepping)" \
	  $(RESET_OPTIONS_$(RESET_DESIGN)) --files $(RESET_FILES_$(RESET_DESIGN)) scripts/reset_tb.sv \
	  --out $(RESET_OUT))

# parasitics of a level, extracted from its routed layout, or estimated from a placed one for trials.
# the layout is no prerequisite, since its rule would run the flow, and a check only reads it.
PARASITICS = $(if $(filter 6_final,$(CHECK_STAGE)),extracted,estimated)
LEVEL_SPEF = $(CHECKS_OUT)/$(1)/$(CHECK_STAGE).spef

parasitics:
	@test -f $(call checked,$(LEVEL),odb) || { echo "missing $(call checked,$(LEVEL),odb)"; exit 1; }
	@mkdir -p $(CHECKS_OUT)/$(LEVEL)
	@if [ $(call checked,$(LEVEL),odb) -nt $(call LEVEL_SPEF,$(LEVEL)) ]; then \
	  PARASITICS_DB=$(call checked,$(LEVEL),odb) PARASITICS_LIBS="$(MACRO_LIBS)" PARASITICS=$(PARASITICS) \
	  PARASITICS_SPEF=$(call LEVEL_SPEF,$(LEVEL)).new \
	  $(PNR_RUN) -log $(CHECKS_OUT)/$(LEVEL)/parasitics.log scripts/parasitics.tcl > /dev/null && \
	  mv $(call LEVEL_SPEF,$(LEVEL)).new $(call LEVEL_SPEF,$(LEVEL)); \
	fi

level_parasitics = for level in $(1); do \
  $(MAKE) --no-print-directory LEVEL=$$level parasitics || { echo "$(2): FAIL$(comma) no parasitics of $$level"; exit 1; }; \
  done

# flat timing of the top, with each partition's netlist and parasitics under its instances, in the
# stepping's own constraints. the routed levels take the parasitics of their sign-off runs, which the
# hand-off delivers, each corner's file with that corner. the check times no typical corner, so the
# TT file is only required. the placed levels of a trial take the estimate of their placement.
FLAT_SDC_a := constraints/spmv_top/func.sdc constraints/spmv_top/shift.sdc
FLAT_SDC_b := eco/constraints/spmv_top/b_stepping.sdc eco/constraints/spmv_top/b_stepping_shift.sdc
FLAT_SDC_c := $(FLAT_SDC_b)
FLAT_MODES = --mode func $(word 1,$(FLAT_SDC_$(STEPPING))) --mode shift $(word 2,$(FLAT_SDC_$(STEPPING)))
FLAT_OUT = $(CHECKS_OUT)/flat_timing
FLAT_BOUNDARY_PATHS := 20
# the mean arrivals of the top and of each partition copy, on sign-off's parasitics, stay as close at SS
# and at FF as the partitions' output budgets allow. the own extraction read them up to 6.7 ps closer.
CLOCK_OFFSET_MAX_a := 15
CLOCK_OFFSET_MAX_b := 20
CLOCK_OFFSET_MAX_c := 20
FLAT_PARTITIONS := -:spmv_top u_lane0:spmv_lane u_lane1:spmv_lane u_lane2:spmv_lane u_lane3:spmv_lane \
  u_reduce:spmv_reduce
flat_instance = $(word 1,$(subst :, ,$(1)))
flat_level = $(word 2,$(subst :, ,$(1)))

SIGNOFF_CORNERS := slow:SS fast:FF typical:TT
SIGNOFF_ROOT ?= build/signoff
signoff_spef = $(SIGNOFF_ROOT)/$(1)$(call run_step,$(1))/parasitics/$(2).spef
FLAT_SPEF_SIGNOFF = $(foreach partition,$(FLAT_PARTITIONS),$(foreach corner,$(SIGNOFF_CORNERS),\
  $(call flat_instance,$(partition)) $(word 1,$(subst :, ,$(corner))) \
  $(call signoff_spef,$(call flat_level,$(partition)),$(word 2,$(subst :, ,$(corner))))))
FLAT_SPEF_OWN = $(foreach partition,$(FLAT_PARTITIONS),\
  $(call flat_instance,$(partition)) - $(call LEVEL_SPEF,$(call flat_level,$(partition))))
FLAT_SIGNOFF := $(filter 6_final,$(CHECK_STAGE))

export FLAT_TOP := spmv_top
export FLAT_NETLISTS = $(foreach level,$(LEVELS),$(call checked,$(level),v))
export FLAT_PARASITICS = $(if $(FLAT_SIGNOFF),$(FLAT_SPEF_SIGNOFF),$(FLAT_SPEF_OWN))
export FLAT_MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
export FLAT_MACRO_LEFS := $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeregfile_128x64.lef

check-flat-timing:
	@mkdir -p $(CHECKS_OUT)
	@$(if $(FLAT_SIGNOFF),,$(call check_timed,check-flat-timing-parasitics,$(call level_parasitics,$(LEVELS),check-flat-timing)))
	@$(call check_timed,check-flat-timing,$(PYTHON) scripts/check_flat_timing.py $(FLAT_MODES) \
	  --inputs $(FLAT_NETLISTS) $(filter %.spef,$(FLAT_PARASITICS)) \
	  --parasitics $(if $(FLAT_SIGNOFF),sign-off,$(PARASITICS)) --boundary-paths $(FLAT_BOUNDARY_PATHS) \
	  --offset-max $(CLOCK_OFFSET_MAX_$(STEPPING)) --stepping $(STEPPING) --out $(FLAT_OUT))

# targets of the specification that sign-off does not measure
# a partition's core is sized for the target utilization of the cells expected after placement. the tree,
# the repair and the hold buffers come later and raise the figure, so the routed figure is held from 2 points
# under the target to 8 over it. lower means a region larger than its cells need, which costs die area in
# every engine, and higher means that the room kept for the ECO has been spent.
UTILIZATION_BELOW := 2
UTILIZATION_ABOVE := 8
SLVT_SHARE_MAX := 28
HOLD_BUFFER_SHARE_MAX := 8

# every register of a level within 30 ps of the level's mean clock arrival, which sign-off asks of the port
# registers only, gives a skew of 60 ps
CLOCK_SKEW_MAX := 60

TARGETS_LAYOUT = $(call checked,$(LEVEL),odb)
TARGETS_OUT = $(CHECKS_OUT)/$(LEVEL)/targets
TARGETS_OPTIONS = $(if $(filter $(PARTITIONS),$(LEVEL)),\
  --utilization $(UTILIZATION) $(UTILIZATION_BELOW) $(UTILIZATION_ABOVE),--strips west east south)

check-targets:
	@mkdir -p $(CHECKS_OUT)
	@$(call check_timed,check-targets-parasitics,$(call level_parasitics,$(LEVEL),check-targets $(LEVEL)))
	@$(call check_timed,check-targets-$(LEVEL),$(PYTHON) scripts/check_targets.py --level $(LEVEL) \
	  --layout $(TARGETS_LAYOUT) --spef $(call LEVEL_SPEF,$(LEVEL)) $(TARGETS_OPTIONS) \
	  --slvt-max $(SLVT_SHARE_MAX) --hold-max $(HOLD_BUFFER_SHARE_MAX) --skew-max $(CLOCK_SKEW_MAX) \
	  --out $(TARGETS_OUT))

check-targets-all:
	@failed=0; \
	for level in $(LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level check-targets || failed=1; done; \
	exit $$failed

# the floorplan and scan targets of the routed top, with the partitions' views of the same stepping
CHECK_MAKE = $(MAKE) --no-print-directory
FLOORPLAN_ROUTED_LEFS = $(foreach level,$(PARTITIONS),build/$(level)$(STEP)/views/$(level).lef)
FLOORPLAN_ROUTED_REPORT = $(CHECKS_OUT)/spmv_top/floorplan.txt

check-floorplan-routed:
	@mkdir -p $(CHECKS_OUT)/spmv_top
	@$(call check_timed,check-floorplan-spmv_top,($(CHECK_MAKE) LEVEL=spmv_top check-floorplan \
	  FLOORPLAN_DEF=$(call checked,spmv_top,def) FLOORPLAN_LEFS="$(FLOORPLAN_ROUTED_LEFS)" \
	  > $(FLOORPLAN_ROUTED_REPORT) 2>&1; status=$$?; grep "^FAIL" $(FLOORPLAN_ROUTED_REPORT); \
	  echo "check-floorplan spmv_top$(STEP): $$(tail -1 $(FLOORPLAN_ROUTED_REPORT)) ($(FLOORPLAN_ROUTED_REPORT))"; \
	  exit $$status))

# the top's supply bumps in its sign-off configuration follow its routed die (scripts/bump_pattern.py)
BUMP_CONFIG = signoff/spmv_top$(STEP).toml

check-bump-pattern:
	@$(call check_timed,check-bump-pattern$(STEP),$(PYTHON) scripts/bump_pattern.py --check $(BUMP_CONFIG) \
	  --def $(call checked,spmv_top,def))

# the partitions' input pins in their func views at every corner, against the largest load and the least
# transition limit that the specification derives for the driver on the other side
PORT_LOAD_CAPACITANCE_MAX := 3.6
PORT_LOAD_TRANSITION_MIN_a := 145
PORT_LOAD_TRANSITION_MIN_b := 95
PORT_LOAD_TRANSITION_MIN_c := 95
PORT_LOAD_VIEWS = $(foreach corner,slow fast typical,build/$(LEVEL)$(STEP)/signoff_views/$(LEVEL)_$(corner).lib)

check-port-loads:
	@mkdir -p $(CHECKS_OUT)
	@$(call check_timed,check-port-loads-$(LEVEL)$(STEP),$(PYTHON) scripts/check_port_loads.py \
	  --views $(PORT_LOAD_VIEWS) --capacitance-max $(PORT_LOAD_CAPACITANCE_MAX) \
	  --transition-min $(PORT_LOAD_TRANSITION_MIN_$(STEPPING)))

# the partitions' port cells against their distance from their pins, on the routed layout of the stepping
PORT_CELLS_DEF = $(call checked,$(LEVEL),def)

check-port-cells:
	@mkdir -p $(CHECKS_OUT)
	@$(call check_timed,check-port-cells-$(LEVEL)$(STEP),$(PYTHON) scripts/check_port_cells.py \
	  --def $(PORT_CELLS_DEF) --cells build/$(LEVEL)/reports/port_cells.txt --lef $(CELL_LEFS) \
	  --limit $(PORT_CELL_DISTANCE))

# sign-off's static drop of the top at the bump alignments that its configuration does not hold (it holds
# the worst, xy), two runs at a time. each run takes the partitions' power from their whole runs under
# build/signoff, and without them counts the partitions at 0 mW, which scripts/ir_drops.py fails.
IR_SHIFT_nominal := 0 0
IR_SHIFT_x := 21.6 0
IR_SHIFT_y := 0 25.5
IR_SHIFT_xy := 21.6 25.5
IR_SHIFT_quarter-x := 10.8 0
IR_SHIFT_quarter-y := 0 12.75
IR_ALIGNMENTS ?= nominal x y
IR_HELD := xy
IR_OUT := build/ir-alignments

.PHONY: ir-alignments $(addprefix ir-alignment-,nominal x y xy quarter-x quarter-y)

ir-alignments:
	@mkdir -p $(IR_OUT)
	@$(MAKE) --no-print-directory -k -j 2 $(addprefix ir-alignment-,$(IR_ALIGNMENTS)); status=$$?; \
	  $(PYTHON) scripts/ir_drops.py --held $(IR_HELD)=$(SIGNOFF_ROOT)/spmv_top $(addprefix $(IR_OUT)/,$(IR_ALIGNMENTS)) \
	    > $(IR_OUT)/drops.txt || status=1; \
	  cat $(IR_OUT)/drops.txt; exit $$status

$(addprefix ir-alignment-,nominal x y xy quarter-x quarter-y): ir-alignment-%:
	rm -rf $(IR_OUT)/$*
	$(PYTHON) scripts/bump_pattern.py --config signoff/spmv_top.toml --def build/spmv_top/6_final.def \
	  --shift $(IR_SHIFT_$*) > $(IR_OUT)/spmv_top_$*.toml
	signoff run $(IR_OUT)/spmv_top_$*.toml --only power,ir -j $(THREADS) --out $(IR_OUT)/$* > $(IR_OUT)/$*.log 2>&1; \
	  status=$$?; tail -3 $(IR_OUT)/$*.log; exit $$status

# all checks at every level, each run even where an earlier one fails
checks:
	@failed=""; \
	for level in $(LEVELS); do \
	  $(CHECK_MAKE) LEVEL=$$level check-scan || failed="$$failed check-scan-$$level"; \
	done; \
	$(CHECK_MAKE) LEVEL=spmv_top check-reset || failed="$$failed check-reset"; \
	$(CHECK_MAKE) LEVEL=spmv_top check-flat-timing || failed="$$failed check-flat-timing"; \
	$(CHECK_MAKE) check-floorplan-routed || failed="$$failed check-floorplan-spmv_top"; \
	$(CHECK_MAKE) check-bump-pattern || failed="$$failed check-bump-pattern"; \
	for level in $(LEVELS); do \
	  $(CHECK_MAKE) LEVEL=$$level check-scan-enable || failed="$$failed check-scan-enable-$$level"; \
	done; \
	for level in $(LEVELS); do \
	  $(CHECK_MAKE) LEVEL=$$level check-targets || failed="$$failed check-targets-$$level"; \
	done; \
	for level in $(PARTITIONS); do \
	  $(CHECK_MAKE) LEVEL=$$level check-port-loads || failed="$$failed check-port-loads-$$level"; \
	  $(CHECK_MAKE) LEVEL=$$level check-port-cells || failed="$$failed check-port-cells-$$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL,$$failed"; exit 1; fi; \
	echo "checks: PASS"

# the same on the b stepping's netlists and layout, after its sign-off runs, whose parasitics the flat
# timing reads. the ECO's own count holds the b stepping's targets.
checks-b:
	@failed=""; \
	for level in $(LEVELS); do \
	  $(CHECK_MAKE) LEVEL=$$level STEPPING=b check-scan || failed="$$failed check-scan-$${level}_b"; \
	done; \
	$(CHECK_MAKE) LEVEL=spmv_top STEPPING=b check-reset || failed="$$failed check-reset-b"; \
	$(CHECK_MAKE) LEVEL=spmv_top STEPPING=b check-flat-timing || failed="$$failed check-flat-timing-b"; \
	$(CHECK_MAKE) STEPPING=b check-floorplan-routed || failed="$$failed check-floorplan-spmv_top_b"; \
	$(CHECK_MAKE) STEPPING=b check-bump-pattern || failed="$$failed check-bump-pattern-b"; \
	for level in $(LEVELS); do \
	  $(CHECK_MAKE) LEVEL=$$level STEPPING=b check-scan-enable || failed="$$failed check-scan-enable-$${level}_b"; \
	done; \
	for level in $(PARTITIONS); do \
	  $(CHECK_MAKE) LEVEL=$$level STEPPING=b check-port-loads || failed="$$failed check-port-loads-$${level}_b"; \
	  $(CHECK_MAKE) LEVEL=$$level STEPPING=b check-port-cells || failed="$$failed check-port-cells-$${level}_b"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-b: FAIL,$$failed"; exit 1; fi; \
	echo "checks-b: PASS"

# the c stepping changes the reduce alone: its chains, scan_en and input pins, and the whole engine's
# scan, reset and flat timing with the c reduce in the b top
checks-c:
	@failed=""; \
	for level in spmv_reduce spmv_top; do \
	  $(CHECK_MAKE) LEVEL=$$level STEPPING=c check-scan || failed="$$failed check-scan-$${level}_c"; \
	done; \
	$(CHECK_MAKE) LEVEL=spmv_top STEPPING=c check-reset || failed="$$failed check-reset-c"; \
	$(CHECK_MAKE) LEVEL=spmv_top STEPPING=c check-flat-timing || failed="$$failed check-flat-timing-c"; \
	$(CHECK_MAKE) LEVEL=spmv_reduce STEPPING=c check-scan-enable || failed="$$failed check-scan-enable-spmv_reduce_c"; \
	$(CHECK_MAKE) LEVEL=spmv_reduce STEPPING=c check-port-loads || failed="$$failed check-port-loads-spmv_reduce_c"; \
	$(CHECK_MAKE) LEVEL=spmv_reduce STEPPING=c check-port-cells || failed="$$failed check-port-cells-spmv_reduce_c"; \
	if [ -n "$$failed" ]; then echo "checks-c: FAIL,$$failed"; exit 1; fi; \
	echo "checks-c: PASS"

# bad inputs
# each case spoils a good input, and its check must fail with a line that matches the pattern given
CASES_DIR := $(CHECKS_DIR)/cases
CASE_MAKE = $(MAKE) --no-print-directory CHECK_TIMES=$(abspath $(CASES_DIR))/times.txt

define expect_failure
	@if $(2) > $(CASES_DIR)/$(1).log 2>&1; then \
	  cat $(CASES_DIR)/$(1).log; echo "$(1): the check passed a bad input"; exit 1; \
	fi
	@grep -E "$(3)" $(CASES_DIR)/$(1).log || { cat $(CASES_DIR)/$(1).log; echo "$(1): no line like $(3)"; exit 1; }
endef

.PHONY: check-cases check-case-scan check-case-scan-b check-case-reset check-case-flat-timing check-case-flat-timing-b \
  check-case-clock-offset check-case-targets check-case-floorplan-routed check-case-shift-view check-case-sram-timing check-case-clock-slew \
  check-case-scan-enable check-case-bump-pattern check-case-floorplan check-case-hold-near-pins \
  check-case-port-loads check-case-port-cells check-case-ir-alignments

check-case-scan:
	@mkdir -p $(CASES_DIR)
	$(PYTHON) tests/cases/checks/scan_swapped_inputs.py $(call checked,spmv_lane,v) \
	  build/spmv_lane/reports/scan_chains.txt $(CASES_DIR)/scan_swapped_inputs.v
	$(call expect_failure,scan_swapped_inputs,$(CASE_MAKE) LEVEL=spmv_lane check-scan \
	  SCAN_NETLIST=$(CASES_DIR)/scan_swapped_inputs.v SCAN_OUT=$(CASES_DIR)/scan_swapped_inputs,\
	  FAIL$(comma) 1 of 2 chains do not shift)

check-case-scan-b:
	@mkdir -p $(CASES_DIR)
	$(PYTHON) tests/cases/checks/scan_swapped_inputs.py build/spmv_lane_b/6_final.v \
	  build/spmv_lane/reports/scan_chains.txt $(CASES_DIR)/scan_swapped_inputs_b.v
	$(call expect_failure,scan_swapped_inputs_b,$(CASE_MAKE) LEVEL=spmv_lane STEPPING=b check-scan \
	  SCAN_NETLIST=$(CASES_DIR)/scan_swapped_inputs_b.v \
	  SCAN_OUT=$(CASES_DIR)/scan_swapped_inputs_b,spmv_lane_b: FAIL$(comma) 1 of 2 chains do not shift)

check-case-reset:
	@mkdir -p $(CASES_DIR)/reset_removed
	sed -f tests/cases/checks/reset_removed.sed rtl/reduce_output_buffer.sv \
	  > $(CASES_DIR)/reset_removed/reduce_output_buffer.sv
	$(call expect_failure,reset_removed,$(CASE_MAKE) LEVEL=spmv_top check-reset RESET_DESIGN=rtl \
	  RTL_FILES="$(RTL_FILES:rtl/reduce_output_buffer.sv=$(CASES_DIR)/reset_removed/reduce_output_buffer.sv)" \
	  RESET_OUT=$(CASES_DIR)/reset_removed,m_res_tlast: unknown)

check-case-flat-timing:
	@mkdir -p $(CASES_DIR)
	sed -f tests/cases/checks/period_cut.sed constraints/spmv_top/func.sdc > $(CASES_DIR)/period_cut.sdc
	$(call expect_failure,period_cut,$(CASE_MAKE) LEVEL=spmv_top check-flat-timing \
	  FLAT_MODES="--mode func $(CASES_DIR)/period_cut.sdc" FLAT_OUT=$(CASES_DIR)/period_cut,FAIL$(comma) func slow setup: WNS)

# the top with the reduce's clock a little early, just past the offset that each stepping allows
# the spoilt constraints delay the wire into the reduce's clock pin, whose own delay a first run at 0 ps
# shows whether it passes or not, so that the levels' means lie 0.5 ps past the limit at SS
offset_case = $(PYTHON) tests/cases/checks/clock_offset_sdc.py --results $(1)/flat_timing/func/results_slow.txt \
  --sdc $(2) --limit $(3) $(if $(5),--zero $(CASES_DIR)/$(4)_zero/func/results_slow.txt) --out $(CASES_DIR)/$(4).sdc \
  && $(CASE_MAKE) LEVEL=spmv_top STEPPING=$(6) check-flat-timing FLAT_MODES="--mode func $(CASES_DIR)/$(4).sdc" \
  FLAT_OUT=$(CASES_DIR)/$(4)$(if $(5),,_zero)

check-case-clock-offset:
	@mkdir -p $(CASES_DIR)
	-$(call offset_case,$(CHECKS_DIR),constraints/spmv_top/func.sdc,$(CLOCK_OFFSET_MAX_a),offset_past_a,,a) \
	  > $(CASES_DIR)/offset_past_a_zero.log 2>&1
	$(call expect_failure,offset_past_a,$(call offset_case,$(CHECKS_DIR),constraints/spmv_top/func.sdc,$(CLOCK_OFFSET_MAX_a),offset_past_a,1,a),\
	  FAIL$(comma) .*func slow: the levels' mean clock arrivals 15.[0-9] ps apart$(comma) over 15)
	-$(call offset_case,$(CHECKS_DIR)/b,$(word 1,$(FLAT_SDC_b)),$(CLOCK_OFFSET_MAX_b),offset_past_b,,b) \
	  > $(CASES_DIR)/offset_past_b_zero.log 2>&1
	$(call expect_failure,offset_past_b,$(call offset_case,$(CHECKS_DIR)/b,$(word 1,$(FLAT_SDC_b)),$(CLOCK_OFFSET_MAX_b),offset_past_b,1,b),\
	  FAIL$(comma) .*func slow: the levels' mean clock arrivals 20.[0-9] ps apart$(comma) over 20)

# the b stepping's constraints with more hold uncertainty, and sign-off's parasitics without one file
SIGNOFF_CONFIGURATIONS = $(foreach level,$(LEVELS),$(level) $(level)_b)

check-case-flat-timing-b:
	@mkdir -p $(CASES_DIR)
	sed -f tests/cases/checks/hold_uncertainty_raised.sed eco/constraints/spmv_top/b_stepping.sdc \
	  > $(CASES_DIR)/hold_uncertainty_raised.sdc
	$(call expect_failure,hold_uncertainty_raised,$(CASE_MAKE) LEVEL=spmv_top STEPPING=b check-flat-timing \
	  FLAT_MODES="--mode func $(CASES_DIR)/hold_uncertainty_raised.sdc" \
	  FLAT_OUT=$(CASES_DIR)/hold_uncertainty_raised,FAIL$(comma) .*func fast hold: WNS -)
	rm -rf $(CASES_DIR)/spef_missing
	for config in $(SIGNOFF_CONFIGURATIONS); do \
	  mkdir -p $(CASES_DIR)/spef_missing/$$config/parasitics && \
	  ln -s $(abspath $(SIGNOFF_ROOT))/$$config/parasitics/*.spef $(CASES_DIR)/spef_missing/$$config/parasitics/ || exit 1; \
	done
	rm $(CASES_DIR)/spef_missing/spmv_lane_b/parasitics/FF.spef
	$(call expect_failure,spef_missing,$(CASE_MAKE) LEVEL=spmv_top STEPPING=b check-flat-timing \
	  SIGNOFF_ROOT=$(CASES_DIR)/spef_missing \
	  FLAT_OUT=$(CASES_DIR)/spef_missing/flat_timing,FAIL$(comma) missing input .*spmv_lane_b/parasitics/FF.spef)

# the routed top with a cell in a channel, and with two lanes in each other's place
check-case-floorplan-routed:
	@mkdir -p $(CASES_DIR)
	sed -f tests/cases/floorplan/top_cell_in_channel.sed $(call checked,spmv_top,def) > $(CASES_DIR)/top_cell_in_channel.def
	$(call expect_failure,top_cell_in_channel,$(CASE_MAKE) LEVEL=spmv_top check-floorplan \
	  FLOORPLAN_DEF=$(CASES_DIR)/top_cell_in_channel.def \
	  FLOORPLAN_LEFS="$(FLOORPLAN_ROUTED_LEFS)",^FAIL  channels/u_lane0/u_lane1: .* 1 cells in it)
	sed -f tests/cases/floorplan/top_lanes_swapped.sed $(call checked,spmv_top,def) > $(CASES_DIR)/top_lanes_swapped.def
	$(call expect_failure,top_lanes_swapped,$(CASE_MAKE) LEVEL=spmv_top check-floorplan \
	  FLOORPLAN_DEF=$(CASES_DIR)/top_lanes_swapped.def \
	  FLOORPLAN_LEFS="$(FLOORPLAN_ROUTED_LEFS)",^FAIL  partitions/slots: .*column 0)

check-case-targets:
	@mkdir -p $(CASES_DIR)
	sed -f tests/cases/checks/slvt_half.sed $(call checked,spmv_lane,def) > $(CASES_DIR)/slvt_half.def
	$(call expect_failure,slvt_half,$(CASE_MAKE) LEVEL=spmv_lane check-targets \
	  TARGETS_LAYOUT=$(CASES_DIR)/slvt_half.def TARGETS_OUT=$(CASES_DIR)/slvt_half,FAIL$(comma) .*SLVT)
	sed -f tests/cases/checks/hold_upsized.sed $(call checked,spmv_lane,def) > $(CASES_DIR)/hold_upsized.def
	$(call expect_failure,hold_upsized,$(CASE_MAKE) LEVEL=spmv_lane check-targets \
	  TARGETS_LAYOUT=$(CASES_DIR)/hold_upsized.def TARGETS_OUT=$(CASES_DIR)/hold_upsized,FAIL$(comma) .*hold buffers)

# the lane's func view, with scan_en held low, stands in for a shift view written with the case analysis
check-case-shift-view:
	@mkdir -p $(CASES_DIR)
	$(call expect_failure,shift_view_held,$(PYTHON) scripts/shift_view.py build/spmv_lane/views/spmv_lane_slow.lib,\
	  FAIL$(comma) .*scan_en: no setup_rising)

# the top holds no SRAM of its own
check-case-sram-timing:
	@mkdir -p $(CASES_DIR)
	$(call expect_failure,sram_none,$(CASE_MAKE) LEVEL=spmv_top sram-timing SRAM_REPORTS=$(CASES_DIR)/sram_none,\
	  FAIL$(comma) no SRAM pin)

# a sign-off run whose clock pins are over the limit, and one without its timing tables
check-case-clock-slew:
	@mkdir -p $(CASES_DIR)/clock_slew/spmv_lane/timing/func/SS
	awk -F'\t' -v OFS='\t' '$$1 == "register" && !done { $$7 = "0.095"; done = 1 } { print }' \
	  $(SIGNOFF_ROOT)/spmv_lane/timing/func/SS/sta.tsv > $(CASES_DIR)/clock_slew/spmv_lane/timing/func/SS/sta.tsv
	$(call expect_failure,clock_slew_over,$(PYTHON) scripts/clock_slew.py --runs $(CASES_DIR)/clock_slew \
	  --configurations spmv_lane --corners SS --limit 80,FAIL$(comma) spmv_lane SS: 95.0 ps)
	$(call expect_failure,clock_slew_missing,$(PYTHON) scripts/clock_slew.py --runs $(CASES_DIR)/clock_slew \
	  --configurations spmv_lane --corners FF --limit 80,FAIL$(comma) no timing table)

# the lane's shift view constraints with scan_en changing 100 ps before the clock at its earliest
check-case-scan-enable:
	@mkdir -p $(CASES_DIR)
	sed -f tests/cases/checks/scan_enable_early.sed constraints/spmv_lane/shift_view.sdc > $(CASES_DIR)/scan_enable_early.sdc
	$(call expect_failure,scan_enable_early,$(CASE_MAKE) LEVEL=spmv_lane check-scan-enable \
	  SCAN_ENABLE_SDC=$(CASES_DIR)/scan_enable_early.sdc SCAN_ENABLE_OUT=$(CASES_DIR)/scan_enable_early.txt,\
	  FAIL$(comma) see)

# the lane's slow view with one input's load raised, and with one input's transition limit lowered, and the
# routed lane with one port buffer moved away from its pin
check-case-port-loads:
	@mkdir -p $(CASES_DIR)
	sed -f tests/cases/checks/pin_load_raised.sed build/spmv_lane/views/spmv_lane_slow.lib > $(CASES_DIR)/pin_load_raised.lib
	$(call expect_failure,pin_load_raised,$(CASE_MAKE) LEVEL=spmv_lane check-port-loads \
	  PORT_LOAD_VIEWS=$(CASES_DIR)/pin_load_raised.lib,cmd_in_push presents 8.00 fF)
	sed -f tests/cases/checks/pin_transition_lowered.sed build/spmv_lane/views/spmv_lane_slow.lib \
	  > $(CASES_DIR)/pin_transition_lowered.lib
	$(call expect_failure,pin_transition_lowered,$(CASE_MAKE) LEVEL=spmv_lane check-port-loads \
	  PORT_LOAD_VIEWS=$(CASES_DIR)/pin_transition_lowered.lib,cmd_in_push allows 80.0 ps)

check-case-port-cells:
	@mkdir -p $(CASES_DIR)
	sed -f tests/cases/checks/port_buffer_moved.sed $(call checked,spmv_lane,def) > $(CASES_DIR)/port_buffer_moved.def
	$(call expect_failure,port_buffer_moved,$(CASE_MAKE) LEVEL=spmv_lane check-port-cells \
	  PORT_CELLS_DEF=$(CASES_DIR)/port_buffer_moved.def,FAIL$(comma) 1 port cells more than)

# the top's configuration with a bump left out, and with a shift that its table was not written for
check-case-bump-pattern:
	@mkdir -p $(CASES_DIR)
	sed -f tests/cases/checks/bump_missing.sed signoff/spmv_top.toml > $(CASES_DIR)/bump_missing.toml
	$(call expect_failure,bump_missing,$(CASE_MAKE) check-bump-pattern \
	  BUMP_CONFIG=$(CASES_DIR)/bump_missing.toml,^bump_pattern: FAIL$(comma) the .power. table)
	sed -f tests/cases/checks/bump_shift_misstated.sed signoff/spmv_top.toml > $(CASES_DIR)/bump_shift_misstated.toml
	$(call expect_failure,bump_shift_misstated,$(CASE_MAKE) check-bump-pattern \
	  BUMP_CONFIG=$(CASES_DIR)/bump_shift_misstated.toml,^bump_pattern: FAIL$(comma) .* at the shift it states .10.8$(comma) 0 um.)

# a run of the top whose partitions count at 0 mW, a run with no report, and runs that read more than the
# held alignment's larger rail, on that rail and on the other
check-case-ir-alignments:
	@mkdir -p $(CASES_DIR)/ir_unpowered/xy $(CASES_DIR)/ir_higher/nominal
	sed -f tests/cases/checks/partitions_unpowered.sed $(SIGNOFF_ROOT)/spmv_top/report.json \
	  > $(CASES_DIR)/ir_unpowered/xy/report.json
	$(call expect_failure,ir_unpowered,$(PYTHON) scripts/ir_drops.py \
	  $(CASES_DIR)/ir_unpowered/xy,^xy +FAIL$(comma) the partitions. power is not counted)
	$(call expect_failure,ir_missing,$(PYTHON) scripts/ir_drops.py \
	  $(CASES_DIR)/ir_unpowered/nominal,^nominal +FAIL$(comma) no .*report.json)
	sed -f tests/cases/checks/alignment_higher.sed $(SIGNOFF_ROOT)/spmv_top/report.json \
	  > $(CASES_DIR)/ir_higher/nominal/report.json
	$(call expect_failure,ir_higher,$(PYTHON) scripts/ir_drops.py --held $(IR_HELD)=$(SIGNOFF_ROOT)/spmv_top \
	  $(CASES_DIR)/ir_higher/nominal,^$(IR_HELD) +FAIL$(comma) the configuration holds)
	@mkdir -p $(CASES_DIR)/ir_rail/y
	sed -f tests/cases/checks/rail_higher.sed $(SIGNOFF_ROOT)/spmv_top/report.json > $(CASES_DIR)/ir_rail/y/report.json
	$(call expect_failure,ir_rail_higher,$(PYTHON) scripts/ir_drops.py --held $(IR_HELD)=$(SIGNOFF_ROOT)/spmv_top \
	  $(CASES_DIR)/ir_rail/y,^$(IR_HELD) +FAIL$(comma) .* but y reads 1.4000% on VDD)

# the lane's report on the top's layout, which holds no SRAM
check-case-hold-near-pins:
	@mkdir -p $(CASES_DIR)
	$(call expect_failure,hold_near_no_sram,$(CASE_MAKE) LEVEL=spmv_lane hold-near-pins-level \
	  HOLD_NEAR_DEF=$(call checked,spmv_top,def) HOLD_NEAR_OUT=$(CASES_DIR)/hold_near_no_sram.txt,\
	  FAIL$(comma) no placed fakeram_256x64)

# the floorplan check's own cases, which CI also runs, on the placed lane and a plan of the top
check-case-floorplan:
	$(CASE_MAKE) LEVEL=spmv_lane check-floorplan-cases

check-cases: check-case-scan check-case-scan-b check-case-reset check-case-flat-timing check-case-flat-timing-b \
  check-case-clock-offset check-case-targets check-case-floorplan check-case-floorplan-routed check-case-shift-view check-case-sram-timing \
  check-case-clock-slew check-case-scan-enable check-case-bump-pattern check-case-hold-near-pins \
  check-case-port-loads check-case-port-cells check-case-ir-alignments

# hold cells of a level by the group of the path that each serves, with the clock arrival at the registers
# behind the stream inputs against the budget's reference register (a report, not a check), for the a
# database or, with STEPPING=b, the b database
HOLD_GROUPS_LAYOUT = build/$(LEVEL)$(STEP)
hold-groups:
	@test -f $(HOLD_GROUPS_LAYOUT)/6_final.odb || { echo "missing $(HOLD_GROUPS_LAYOUT)/6_final.odb"; exit 1; }
	@mkdir -p $(HOLD_GROUPS_LAYOUT)/reports $(HOLD_GROUPS_LAYOUT)/logs
	HOLD_GROUPS_CORNER=fast HOLD_GROUPS_DB=$(HOLD_GROUPS_LAYOUT)/6_final.odb \
	  HOLD_GROUPS_SPEF=$(HOLD_GROUPS_LAYOUT)/6_final.spef HOLD_GROUPS_OUT=$(HOLD_GROUPS_LAYOUT)/reports/hold_groups.txt \
	  $(PNR_RUN) -log $(HOLD_GROUPS_LAYOUT)/logs/hold_groups.log scripts/hold_groups.tcl > /dev/null
	@cat $(HOLD_GROUPS_LAYOUT)/reports/hold_groups.txt

# worst setup and hold into the SRAM pins and out of them, at each corner, for the a database or, with
# STEPPING=b, the b database with its own constraints (a report, not a check), on sign-off's parasitics
# where its run is there and the router's otherwise. the figures rest on the SRAMs' typical views and are
# estimates. it fails at a level without SRAMs and on an untimed SRAM path.
SRAM_LAYOUT = build/$(LEVEL)$(if $(filter b,$(STEPPING)),_b)
SRAM_SIGNOFF_SPEF = $(SIGNOFF_ROOT)/$(LEVEL)$(if $(filter b,$(STEPPING)),_b)/parasitics/SS.spef
SRAM_SPEF = $(if $(wildcard $(SRAM_SIGNOFF_SPEF)),$(SRAM_SIGNOFF_SPEF),$(SRAM_LAYOUT)/6_final.spef)
SRAM_SDC = $(if $(filter b,$(STEPPING)),eco/constraints/$(LEVEL)/b_stepping.sdc,$(FUNC_SDC))
SRAM_REPORTS = $(SRAM_LAYOUT)/reports
sram-timing:
	@test -f $(SRAM_LAYOUT)/6_final.odb || { echo "sram timing: FAIL, missing $(SRAM_LAYOUT)/6_final.odb"; exit 1; }
	@mkdir -p $(SRAM_REPORTS)
	@rm -f $(SRAM_REPORTS)/sram_timing.txt $(SRAM_REPORTS)/sram_paths.txt
	@echo "sram timing $(LEVEL)$(if $(filter b,$(STEPPING)),_b): parasitics $(SRAM_SPEF)"
	@SRAM_DB=$(SRAM_LAYOUT)/6_final.odb SRAM_SPEF=$(SRAM_SPEF) SRAM_SDC=$(SRAM_SDC) \
	  SRAM_OUT=$(SRAM_REPORTS)/sram_timing.txt SRAM_PATHS=$(SRAM_REPORTS)/sram_paths.txt \
	  $(PNR_RUN) -log $(SRAM_REPORTS)/sram_timing.log scripts/sram_timing.tcl > /dev/null; status=$$?; \
	  cat $(SRAM_REPORTS)/sram_timing.txt 2>/dev/null || echo "sram timing: FAIL, no report, see $(SRAM_REPORTS)/sram_timing.log"; \
	  exit $$status

# the report of both partitions in both steppings
sram-timing-all:
	@failed=0; \
	for level in $(PARTITIONS); do for stepping in a b; do \
	  $(MAKE) --no-print-directory LEVEL=$$level STEPPING=$$stepping sram-timing || failed=1; \
	done; done; \
	exit $$failed

# hold cells of each partition within 10 um of an SRAM signal pin or of an input pin, measured from the
# cell's centre on the routed layout, for the a database or, with STEPPING=b, the b database (a report,
# not a check). it fails on a layout without the level's SRAMs or hold cells.
HOLD_NEAR_DISTANCE := 10
HOLD_NEAR_DEF = $(call checked,$(LEVEL),def)
HOLD_NEAR_OUT = $(CHECKS_OUT)/$(LEVEL)/hold_near_pins.txt

hold-near-pins-level:
	@mkdir -p $(dir $(HOLD_NEAR_OUT))
	@$(PYTHON) scripts/hold_near_pins.py --def $(HOLD_NEAR_DEF) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --sram $(basename $(notdir $(MACRO_LEFS))) --distance $(HOLD_NEAR_DISTANCE) --name $(LEVEL)$(STEP) \
	  > $(HOLD_NEAR_OUT); status=$$?; cat $(HOLD_NEAR_OUT); exit $$status

hold-near-pins:
	@failed=0; \
	for level in $(PARTITIONS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level hold-near-pins-level || failed=1; \
	done; \
	exit $$failed

# setup and hold of scan_en at the flops' SE pins and the clock gates' test enables, with the budget of the
# shift views' constraints, for the a database or, with STEPPING=b, the b database. sign-off's modes hold
# scan_en constant, so this is the only timing of its paths.
SCAN_ENABLE_LAYOUT = build/$(LEVEL)$(STEP)
SCAN_ENABLE_SDC = $(if $(filter b c,$(STEPPING)),eco/constraints/$(LEVEL)/b_stepping_shift_view.sdc,constraints/$(LEVEL)/shift_view.sdc)
SCAN_ENABLE_SPEF = $(SIGNOFF_ROOT)/$(LEVEL)$(call run_step,$(LEVEL))/parasitics/SS.spef
SCAN_ENABLE_OUT = $(CHECKS_OUT)/$(LEVEL)/scan_enable.txt
scan_enable_macros = $(if $(filter $(LEVEL),$(PARTITIONS)),$(MACRO_LIBS),\
  $(foreach level,$(PARTITIONS),build/$(level)$(call level_step,$(level))/signoff_views/$(level)_$(1).lib))

check-scan-enable:
	@mkdir -p $(dir $(SCAN_ENABLE_OUT))
	@rm -f $(SCAN_ENABLE_OUT)
	@test -f $(SCAN_ENABLE_SPEF) || { echo "check-scan-enable $(LEVEL)$(STEP): FAIL, missing input $(SCAN_ENABLE_SPEF)"; exit 1; }
	@SCAN_ENABLE_DB=$(SCAN_ENABLE_LAYOUT)/6_final.odb SCAN_ENABLE_SPEF=$(SCAN_ENABLE_SPEF) \
	  SCAN_ENABLE_SDC=$(SCAN_ENABLE_SDC) SCAN_ENABLE_OUT=$(SCAN_ENABLE_OUT) \
	  SCAN_ENABLE_SLOW_MACRO_LIBS="$(call scan_enable_macros,slow)" SCAN_ENABLE_FAST_MACRO_LIBS="$(call scan_enable_macros,fast)" \
	  $(PNR_RUN) -log $(CHECKS_OUT)/$(LEVEL)/scan_enable.log scripts/scan_enable_timing.tcl > /dev/null; status=$$?; \
	  cat $(SCAN_ENABLE_OUT) 2>/dev/null; \
	  if [ $$status -eq 0 ]; then echo "check-scan-enable $(LEVEL)$(STEP): PASS"; \
	  else echo "check-scan-enable $(LEVEL)$(STEP): FAIL, see $(SCAN_ENABLE_OUT)"; fi; \
	  exit $$status
