ROOT  ?= ../../..
BUILD ?= $(ROOT)/build/unit/trace_ring

SOURCES = $(ROOT)/rtl/shell/trace_capture_epoch.sv $(ROOT)/rtl/shell/trace_capture_ring.sv trace_ring_tb.sv
VERILATE = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module trace_ring_tb \
  -I$(abspath ..)

test: $(BUILD)/V
	set -o pipefail; $(BUILD)/V | tee $(BUILD)/test.log

$(BUILD)/V: $(SOURCES) ../register_access.svh
	mkdir -p $(BUILD)
	$(VERILATE) -Mdir $(BUILD) -o V $(SOURCES) > $(BUILD)/verilator.log 2>&1 || (tail -40 $(BUILD)/verilator.log; exit 1)

.PHONY: test
SHELL := /bin/bash
