# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
export SYNTH_EFFORT ?= medium

# the synthesis log's lines on size, estimated timing and the proof of each step
SYNTH_SUMMARY = grep -E "FLOW-040|PROOF-001"

# layout
PNR := laypnr
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit

# pictures
VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -threads $(THREADS) -no_splash -exit

# GDS merge
STREAM := klayout
STREAM_RUN = $(STREAM) -zz

# equivalence
EQCHECK := eqcheck

# commands of the layout tool's own, sourced by the flow
export HOOK_TRACKS := tools/hooks/tracks.tcl
export HOOK_ROUTED_REPAIR := tools/hooks/routed_repair.tcl
export HOOK_PORT_BUFFERS := tools/hooks/port_buffers.tcl
export HOOK_HOLD_REPAIR := tools/hooks/hold_repair.tcl
include tools/eqcheck.mk
