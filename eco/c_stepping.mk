# the c stepping changes the reduce's function in metal. its rtl, model and testbench are the
# frozen files with the patches of eco/c_stepping applied to copies under build/c_stepping.
C_SOURCE_DIR := build/c_stepping
C_PATCHES := $(sort $(wildcard eco/c_stepping/*.patch))
C_SOURCES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/cells/*.sv))
C_BENCH_OUT ?= build/signoff-try/spmv_reduce_c

.PHONY: c-sources c-bench c-bench-top c-stepping-cases

c-sources: $(C_SOURCE_DIR)/applied

$(C_SOURCE_DIR)/stamps/sources: FORCE
	$(call stamp,$(C_PATCHES) $(C_SOURCES) eco/c_stepping.mk)

# fuzz 0, so that a hunk whose context has moved is rejected, and any line of patch's
# own about fuzz, offsets or rejects fails the copy
$(C_SOURCE_DIR)/applied: $(C_SOURCE_DIR)/stamps/sources
	rm -rf $(C_SOURCE_DIR)/rtl $(C_SOURCE_DIR)/model $(C_SOURCE_DIR)/tb $@
	mkdir -p $(C_SOURCE_DIR)
	cp -a rtl model tb $(C_SOURCE_DIR)/
	for file in $(C_PATCHES); do \
	  patch -p1 -d $(C_SOURCE_DIR) --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$file > $(C_SOURCE_DIR)/patch.log 2>&1; \
	  status=$$?; cat $(C_SOURCE_DIR)/patch.log; \
	  if [ $$status -ne 0 ] || grep -Eqi "fuzz|offset|reject|fail" $(C_SOURCE_DIR)/patch.log; then \
	    echo "c stepping: $$file does not apply cleanly"; exit 1; \
	  fi; \
	done
	touch $@

# the patched bench on the patched rtl, the reduce as the instance under test
c-bench: $(C_SOURCE_DIR)/applied
	signoff run signoff/spmv_reduce_c.toml -j $(THREADS) --only bench --out $(C_BENCH_OUT)

c-bench-top: $(C_SOURCE_DIR)/applied
	signoff run signoff/spmv_top_c.toml -j $(THREADS) --only bench --out build/signoff-try/spmv_top_c

# a patch whose context no longer matches the frozen file must stop the copy
C_CASES_DIR := build/checks/cases/c_stepping

c-stepping-cases:
	@mkdir -p $(C_CASES_DIR)
	@sed -f tests/cases/c_stepping/context_moved.sed eco/c_stepping/rtl.patch > $(C_CASES_DIR)/context_moved.patch
	@cmp -s eco/c_stepping/rtl.patch $(C_CASES_DIR)/context_moved.patch \
	  && { echo "context_moved: the sed script changed nothing"; exit 1; } || true
	@if $(MAKE) --no-print-directory C_SOURCE_DIR=$(C_CASES_DIR)/copy C_PATCHES=$(C_CASES_DIR)/context_moved.patch \
	  c-sources > $(C_CASES_DIR)/context_moved.log 2>&1; then \
	  cat $(C_CASES_DIR)/context_moved.log; echo "context_moved: the copy took a patch that does not apply"; exit 1; \
	fi
	@grep "^c stepping: .* does not apply cleanly" $(C_CASES_DIR)/context_moved.log

check-cases: c-stepping-cases
