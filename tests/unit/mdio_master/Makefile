ROOT  ?= ../../..
BUILD ?= $(ROOT)/build/unit/mdio_master

RTL = $(ROOT)/rtl/shell/reg_stage.sv $(ROOT)/rtl/shell/mdio_master.sv
SOURCES = $(RTL) mdio_master_tb.sv

test: $(BUILD)/V
	timeout 600 $(BUILD)/V > $(BUILD)/test.log
	@grep -h '^mdio_master\|^error' $(BUILD)/test.log
	@passed=$$(grep -c '^mdio_master: 1 passed, 0 failed' $(BUILD)/test.log); \
	  echo "$$passed passed, $$((1 - passed)) failed"; [ $$passed -eq 1 ]

$(BUILD)/V: $(SOURCES) $(ROOT)/tests/unit/register_access.svh
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -O2 \
	  -I$(ROOT)/tests/unit --top-module mdio_master_tb -Mdir $(BUILD) -o V $(SOURCES)

.PHONY: test
