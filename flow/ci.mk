PYTHON ?= python3
CI_OUT := build/signoff-ci
CI_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# a level's early run takes its placed layout where there is one, else its netlist
early_input = $(firstword $(wildcard build/$(1)/5_place.def) build/$(1)/1_synth.v)

# steps in order, each run even when an earlier one fails
CI_STEPS := sources c-bench \
            flow equiv synth-spmv_reduce synth-spmv_top \
            early-spmv_lane early-spmv_reduce early-spmv_top \
            floorplan floorplan-cases

.PHONY: ci check-floorplan check-floorplan-cases

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(CI_MAKE) ci-$$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; \
	  fi; \
	done; \
	if [ -n "$$failures" ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# the three levels' function checks run side by side, since each takes several minutes
ci-sources:
	$(CI_MAKE) -j3 --output-sync=target ci-sources-spmv_lane ci-sources-spmv_reduce ci-sources-spmv_top

# the c stepping's testbench on its patched rtl
ci-c-bench:
	$(CI_MAKE) c-bench C_BENCH_OUT=$(CI_OUT)/spmv_reduce_c

ci-sources-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/$*

ci-equiv:
	$(CI_MAKE) equiv LEVEL=spmv_lane

ci-synth-%:
	$(CI_MAKE) synth LEVEL=$*

ci-early-%:
	signoff run signoff/$*.toml --early $(call early_input,$*) --out $(CI_OUT)/$*.early

ci-floorplan:
	$(CI_MAKE) check-floorplan LEVEL=spmv_lane

ci-floorplan-cases:
	$(CI_MAKE) check-floorplan-cases LEVEL=spmv_lane

# floorplan and scan targets of one placed level, or of another layout of it
FLOORPLAN_DEF ?= $(B)/5_place.def
FLOORPLAN_LEFS ?= $(MACRO_LEFS)

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --def $(FLOORPLAN_DEF) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(FLOORPLAN_LEFS) \
	  --utilization $(UTILIZATION) --min-layer $(MIN_LAYER) --max-layer $(MAX_LAYER) \
	  --chains $(REPORTS_DIR)/scan_chains.txt

# each case spoils a good floorplan and must fail the named item. the lane's cases start from its
# placed layout, the top's from a plan of partitions alone, which is enough for channels and orientation.
CASE_DIR := build/floorplan-cases
LANE_CHECK = $(PYTHON) scripts/check_floorplan.py --level spmv_lane --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
  --utilization $(UTILIZATION) --min-layer $(MIN_LAYER) --max-layer $(MAX_LAYER) \
  --chains build/spmv_lane/reports/scan_chains.txt --def
TOP_CHECK = $(PYTHON) scripts/check_floorplan.py --level spmv_top --lef $(TECH_LEF) tests/cases/floorplan/top_partitions.lef \
  --utilization $(UTILIZATION) --min-layer M2 --max-layer M7 --chains $(CASE_DIR)/no_chains.txt --def

define floorplan_case
	@sed -f tests/cases/floorplan/$(2).sed $(1) > $(CASE_DIR)/$(2).def
	@if $(3) $(CASE_DIR)/$(2).def > $(CASE_DIR)/$(2).log; then echo "$(2): the check passed a spoilt floorplan"; exit 1; fi
	@grep -F "FAIL  $(4):" $(CASE_DIR)/$(2).log || { cat $(CASE_DIR)/$(2).log; echo "$(2): $(4) did not fail"; exit 1; }
endef

check-floorplan-cases:
	@mkdir -p $(CASE_DIR)
	@$(TOP_CHECK) tests/cases/floorplan/top_plan.def > $(CASE_DIR)/top_plan.log || true
	@grep -q "PASS  channels/u_lane0/u_lane2:" $(CASE_DIR)/top_plan.log && ! grep -E "FAIL  (channels|partitions)/" $(CASE_DIR)/top_plan.log \
	  || { cat $(CASE_DIR)/top_plan.log; echo "top_plan: a good plan fails"; exit 1; }
	$(call floorplan_case,build/spmv_lane/5_place.def,sram_turned,$(LANE_CHECK),macros/orientation)
	$(call floorplan_case,build/spmv_lane/5_place.def,pin_moved,$(LANE_CHECK),pins/cmd_in_*)
	$(call floorplan_case,build/spmv_lane/5_place.def,pin_beside_sram,$(LANE_CHECK),pins/below_sram_row)
	$(call floorplan_case,build/spmv_lane/5_place.def,spare_flops_taken,$(LANE_CHECK),spares/flop/count)
	$(call floorplan_case,build/spmv_lane/5_place.def,spare_xor2_gathered,$(LANE_CHECK),spares/xor2/distance)
	$(call floorplan_case,tests/cases/floorplan/top_plan.def,top_open_channel,$(TOP_CHECK),channels/u_lane0/u_lane2)
	$(call floorplan_case,tests/cases/floorplan/top_plan.def,top_wide_channel,$(TOP_CHECK),channels/u_lane1/u_reduce)
	$(call floorplan_case,tests/cases/floorplan/top_plan.def,top_lane_mirrored,$(TOP_CHECK),partitions/u_lane2)
