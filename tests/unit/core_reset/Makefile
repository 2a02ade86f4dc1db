ROOT  ?= ../../..
BUILD ?= $(ROOT)/build/unit/core_reset
WRAP  ?= fpga

PACKAGES = $(ROOT)/rtl/core/packer_pkg.sv $(ROOT)/rtl/core/link_pkg.sv
DESIGN   = $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard $(ROOT)/rtl/core/*.sv))) \
           $(sort $(wildcard $(ROOT)/rtl/wrap/$(WRAP)/*.sv))
VERILATE = verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -O2 \
  --top-module core_reset_tb

test: $(BUILD)/$(WRAP)/V
	set -o pipefail; $(BUILD)/$(WRAP)/V | tee $(BUILD)/test-$(WRAP).log

$(BUILD)/$(WRAP)/V: $(DESIGN) core_reset_tb.sv
	mkdir -p $(BUILD)/$(WRAP)
	$(VERILATE) -Mdir $(BUILD)/$(WRAP) -o V $(DESIGN) core_reset_tb.sv > $(BUILD)/$(WRAP)/verilator.log 2>&1 \
	  || (tail -40 $(BUILD)/$(WRAP)/verilator.log; exit 1)

.PHONY: test
SHELL := /bin/bash
