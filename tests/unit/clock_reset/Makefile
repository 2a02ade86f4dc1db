ROOT  ?= ../../..
BUILD ?= $(ROOT)/build/unit/clock_reset

RTL = $(addprefix $(ROOT)/rtl/shell/, cdc_sync.sv reset_controller.sv clock_reset.sv clock_reset_pll.sv \
        clock_reset_domain.sv clock_reset_monitor.sv)
SOURCES  = $(RTL) ecp5_clock_models.sv clock_reset_tb.sv
VERILATE = verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -O2 --top-module clock_reset_tb

test: $(BUILD)/V $(BUILD)/tb.vvp
	timeout 300 $(BUILD)/V > $(BUILD)/verilator.log
	timeout 300 vvp -n $(BUILD)/tb.vvp > $(BUILD)/icarus.log
	@grep -h 'clock_reset:\|^error' $(BUILD)/verilator.log $(BUILD)/icarus.log
	@passed=$$(cat $(BUILD)/verilator.log $(BUILD)/icarus.log | grep -c ' 1 passed, 0 failed'); \
	  echo "$$passed passed, $$((2 - passed)) failed"; [ $$passed -eq 2 ]

$(BUILD)/V: $(SOURCES)
	mkdir -p $(BUILD)
	$(VERILATE) -Mdir $(BUILD) -o V $(SOURCES)

$(BUILD)/tb.vvp: $(SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ $(SOURCES)

lint:
	verilator --lint-only -Wall --top-module clock_reset lint.vlt \
	  /usr/local/share/yosys/lattice/cells_bb_ecp5.v $(RTL)

.PHONY: test lint
