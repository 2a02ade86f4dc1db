ROOT  ?= ../../..
BUILD ?= $(ROOT)/build/unit/rgmii_tx

RTL = $(ROOT)/rtl/shell/cdc_sync.sv $(ROOT)/rtl/shell/reg_stage.sv $(ROOT)/rtl/shell/rgmii_tx.sv
SOURCES = $(ROOT)/tb/primitives/ODDRX1F.sv $(RTL) rgmii_tx_tb.sv

test: $(BUILD)/V
	timeout 600 $(BUILD)/V > $(BUILD)/test.log
	@grep -h '^rgmii_tx\|^error' $(BUILD)/test.log
	@passed=$$(grep -c '^rgmii_tx: 1 passed, 0 failed' $(BUILD)/test.log); \
	  echo "$$passed passed, $$((1 - passed)) failed"; [ $$passed -eq 1 ]

$(BUILD)/V: $(SOURCES) $(ROOT)/tests/unit/register_access.svh
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -O2 -I$(ROOT)/tests/unit --top-module rgmii_tx_tb \
	  -Mdir $(BUILD) -o V $(SOURCES)

.PHONY: test
