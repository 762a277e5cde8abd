include Makefile
.DEFAULT_GOAL := trial

ECO_DIR ?= build/eco-trial/$(LEVEL)

# hold is repaired 2 ps past the b uncertainty, as much as the flow takes sign-off to read
# hold worse than the router.
# slews are repaired to the limit itself, on extracted wires.
export ECO_HOLD_MARGIN ?= 2
export ECO_SLEW_MARGIN ?= 0
export ECO_ROUNDS ?= 3

.PHONY: trial trial-all

# the b stepping repair on a copy of a routed level, and its count of changed cells. the
# routed level is read as it stands and never rebuilt from here, since the a stepping owns it.
trial:
	test -f $(B)/6_final.odb -a -f $(B)/6_final.spef
	mkdir -p $(ECO_DIR)/logs
	START_DIR=$(B) ECO_DIR=$(ECO_DIR) ECO_SDC=eco/constraints/$(LEVEL)/b_stepping.sdc \
	  $(PNR_RUN) -log $(ECO_DIR)/logs/b_stepping.log eco/b_stepping.tcl > /dev/null \
	  || { tail -20 $(ECO_DIR)/logs/b_stepping.log; exit 1; }
	python3 eco/count_changes.py $(B)/6_final.def $(ECO_DIR)/6_final.def > $(ECO_DIR)/reports/changes.txt
	paste $(ECO_DIR)/reports/start_summary.txt $(ECO_DIR)/reports/eco_summary.txt
	sed -n 1,8p $(ECO_DIR)/reports/changes.txt

trial-all:
	$(foreach level,$(LEVELS),$(MAKE) -f eco/eco.mk LEVEL=$(level) trial &&) true
