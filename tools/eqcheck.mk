# equivalence of the last netlist of the flow with the RTL. the scan outputs leave
# both sides, since the RTL ties them low and the layout stitches them, and scan_en
# is held low. eqcheck refuses a path through a symbolic link, so it runs in the
# real folder, with its inputs one folder below.
EQ_DIR = $(realpath $(EQUIVALENCE_DIR))
EQ_NETLIST ?= $(B)/5_place.v

.PHONY: equiv
equiv: $(EQ_NETLIST)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) --unit-per-file \
	  $(foreach box,$(SYNTH_BLACKBOXES),--blackbox $(box)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/in/golden.findings -o $(EQUIVALENCE_DIR)/in/golden.v $(RTL_FILES) \
	  > $(LOGS_DIR)/eqcheck_ref.log 2>&1
	tools/eqcheck_job.sh $(EQ_NETLIST) $(EQUIVALENCE_DIR)
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > $(EQ_DIR)/eqcheck.log 2>&1; \
	  status=$$?; tail -5 $(EQ_DIR)/eqcheck.log; exit $$status
