# Top-level flow. build/ holds every output.
BUILD    := build
STAGE    := STAGE_STAMPS=$(BUILD)/stamps scripts/stage
DEVICE   := --85k --package CABGA381 --speed 8
SEED     ?= 2
JOBS     ?= 12

PACKAGES  := rtl/core/packer_pkg.sv rtl/core/link_pkg.sv
CORE      := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/core/*.sv)))
WRAP_FPGA := $(sort $(wildcard rtl/wrap/fpga/*.sv))
WRAP_ASIC := $(sort $(wildcard rtl/wrap/asic/*.sv))
SHELL_RTL := $(sort $(wildcard rtl/shell/*.sv))
PRIMS     := $(sort $(wildcard tb/primitives/*.sv))
LPF       := constraints/top.lpf
FPGA_RTL  := $(CORE) $(WRAP_FPGA) $(SHELL_RTL)
LINT      := verilator --lint-only -Wall -Wno-MULTITOP -Wno-PINCONNECTEMPTY rtl/lint.vlt

export TMPDIR := /tmp

.PHONY: test checks heavy model-test docs pins lint lint-core lint-asic lint-top unit sim-short \
        sim-long rate-drift rate coverage synth pack pnr seeds asic-synth ooc model faults clean fallback \
        flash-image netlist-smoke four-state release

# CI SET
# Quick checks first, then the long stages side by side.
test:
	$(MAKE) checks
	$(MAKE) -j4 -O heavy

checks: docs pins model-test lint

heavy: sim-short pack asic-synth unit faults fallback

# DOCUMENTS AND PINS
docs:
	python3 scripts/check_docs.py doc/*.rst
	python3 scripts/handoff_tables.py --check

pins:
	python3 scripts/pins.py --check

# REFERENCE MODEL
model-test:
	$(MAKE) -C model test BUILD=$(abspath $(BUILD))/model

# LINT
lint: lint-core lint-asic lint-top

lint-core:
	$(LINT) --top-module packer_core $(CORE) $(WRAP_FPGA)

lint-asic:
	$(LINT) --top-module packer_core $(CORE) $(WRAP_ASIC)

lint-top:
	$(LINT) --timing --top-module top $(PRIMS) $(FPGA_RTL)

# UNIT AND TOP-LEVEL SIMULATION
unit:
	BUILD=$(abspath $(BUILD))/unit tests/unit/run.sh

sim-short:
	$(MAKE) -C tb short BUILD=$(abspath $(BUILD))/tb JOBS=$(JOBS)

sim-long:
	$(MAKE) -C tb long BUILD=$(abspath $(BUILD))/tb JOBS=$(JOBS)

coverage:
	$(MAKE) -C tb coverage BUILD=$(abspath $(BUILD))/tb JOBS=$(JOBS)

# FPGA FLOW
synth:
	@mkdir -p $(BUILD)/synth
	$(STAGE) synth "$(FPGA_RTL) scripts/synth.tcl" \
	  env SYNTH_BUILD=$(BUILD)/synth yosys -q -l $(BUILD)/synth/yosys.log -c scripts/synth.tcl
	python3 scripts/utilization.py synth $(BUILD)/synth/yosys.log

pack: synth
	@mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/top.json --lpf $(LPF) --pack-only \
	  --log $(BUILD)/pack/nextpnr.log
	python3 scripts/utilization.py pack $(BUILD)/pack/nextpnr.log

pnr: synth
	$(STAGE) pnr-$(SEED) "$(BUILD)/synth/top.json $(LPF) scripts/pnr.sh scripts/regions.py" scripts/pnr.sh $(BUILD) $(SEED)

# Committed seed and three others, side by side. A seed that misses timing
# does not stop the others.
seeds: synth
	$(MAKE) -k -j4 pnr-seed-1 pnr-seed-2 pnr-seed-3 pnr-seed-4

pnr-seed-%:
	$(MAKE) pnr SEED=$*

# FULL-LENGTH RUNS
# Frame-count drift (DR-9): 100,000 frames through the timebase and framer.
rate-drift:
	BUILD=$(abspath $(BUILD))/drift tests/drift/run.sh

# Both ports at full load against 2.1 Gb/s of grants (DR-4, DR-6, DR-10, R-1),
# records in runs/rate-<name>.md or in RECORDS, which may be relative to the
# checkout because the run script changes into tests/rate.
rate:
	BUILD=$(abspath $(BUILD)) $(if $(RECORDS),RECORDS=$(abspath $(RECORDS))) tests/rate/run.sh

# RELEASE CHECKS
# One short case of the top-level testbench on the synthesized netlist, which
# the cell models of yosys and tb/netlist simulate in Verilator.
NETLIST_CASE := tests/cases/short_frames.case

# An unchanged netlist is not written again, so its testbench build is kept.
netlist-smoke: synth
	@mkdir -p $(BUILD)/netlist
	yosys -q -p "read_json $(BUILD)/synth/top.json; write_verilog -noattr $(BUILD)/netlist/written.v"
	cmp -s $(BUILD)/netlist/written.v $(BUILD)/netlist/top.v || mv $(BUILD)/netlist/written.v $(BUILD)/netlist/top.v
	NETLIST_FILE=$(abspath $(BUILD))/netlist/top.v BUILD=$(abspath $(BUILD))/tb TIMEOUT=3600 \
	  tb/run.sh --netlist --case $(NETLIST_CASE)

# The top level's RTL in Icarus with X kept, through reset and 60 us after it.
four-state:
	tests/four_state/run.sh $(abspath $(BUILD))/four-state

# ASIC BUILD
asic-synth:
	@mkdir -p $(BUILD)/asic
	ASIC_BUILD=$(BUILD)/asic yosys -q -l $(BUILD)/asic/yosys.log -c scripts/asic_synth.tcl
	python3 scripts/utilization.py asic $(BUILD)/asic/yosys.log

# FALLBACK IMAGE
FALLBACK_LPF := constraints/fallback.lpf
FALLBACK_RTL := rtl/core/packer_pkg.sv rtl/shell/cdc_sync.sv rtl/shell/cdc_pointers.sv rtl/shell/cdc_fifo.sv \
                rtl/shell/clock_reset_domain.sv $(sort $(wildcard rtl/shell/host_bridge*.sv)) \
                rtl/shell/flash_access.sv rtl/shell/config_flash.sv rtl/fallback/top_fallback.sv

fallback:
	@mkdir -p $(BUILD)/fallback
	$(LINT) --timing --top-module top_fallback $(PRIMS) $(FALLBACK_RTL)
	FALLBACK_BUILD=$(BUILD)/fallback yosys -q -l $(BUILD)/fallback/yosys.log -c scripts/synth_fallback.tcl
	python3 scripts/utilization.py synth $(BUILD)/fallback/yosys.log
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/fallback/top_fallback.json --lpf $(FALLBACK_LPF) --pack-only \
	  --log $(BUILD)/fallback/pack.log
	python3 scripts/utilization.py pack $(BUILD)/fallback/pack.log

# FLASH IMAGE
# The layout is the specification's: 128 Mbit, main image at 0, fallback as
# the golden image at 3 MiB and again at 6 MiB, because ecpmulti wants an
# image after the golden one. The main image is the output of make pnr.
FLASH_MBIT     := 128
GOLDEN_ADDR    := 0x300000
ALTERNATE_ADDR := 0x600000

flash-image: fallback
	@test -f $(BUILD)/pnr-$(SEED)/top.config || \
	  { echo "flash-image: no $(BUILD)/pnr-$(SEED)/top.config, run make pnr SEED=$(SEED) first"; exit 1; }
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/fallback/top_fallback.json --lpf $(FALLBACK_LPF) \
	  --placer static --router router2 --seed $(SEED) --textcfg $(BUILD)/fallback/top_fallback.config \
	  --report $(BUILD)/fallback/report.json --log $(BUILD)/fallback/nextpnr.log > /dev/null 2>&1
	python3 scripts/timing.py --require $(BUILD)/fallback/report.json
	@mkdir -p $(BUILD)/flash
	ecppack $(BUILD)/pnr-$(SEED)/top.config $(BUILD)/flash/main.bit
	ecppack $(BUILD)/fallback/top_fallback.config $(BUILD)/flash/fallback.bit
	ecpmulti --flashsize $(FLASH_MBIT) --input $(BUILD)/flash/main.bit \
	  --golden $(BUILD)/flash/fallback.bit --goldenaddr $(GOLDEN_ADDR) \
	  --input $(BUILD)/flash/fallback.bit --address $(ALTERNATE_ADDR) \
	  --output $(BUILD)/flash/flash.img > $(BUILD)/flash/ecpmulti.log 2>&1
	python3 scripts/flash_layout.py $(BUILD)/flash/flash.img $(BUILD)/flash/main.bit $(BUILD)/flash/fallback.bit
	@# The check must also fail on a copy whose golden image lost its header and sync word.
	cp $(BUILD)/flash/flash.img $(BUILD)/flash/damaged.img
	head -c 64 /dev/zero | dd of=$(BUILD)/flash/damaged.img bs=1 seek=$$(($(GOLDEN_ADDR) + 256)) conv=notrunc status=none
	! python3 scripts/flash_layout.py $(BUILD)/flash/damaged.img $(BUILD)/flash/main.bit $(BUILD)/flash/fallback.bit

# HAND-OFF TABLES
# The run-dependent tables of doc/clocks.rst and doc/floorplan.rst, written
# from the place and route of SEED on the checked-out commit. PICTURE is that
# run's placement picture as committed in runs/.
.PHONY: handoff-tables
handoff-tables:
	@test -n "$(PICTURE)" || { echo "handoff-tables: give PICTURE=runs/<record>-seed$(SEED).png"; exit 1; }
	python3 scripts/handoff_tables.py $(BUILD)/pnr-$(SEED) --seed $(SEED) --commit $$(git rev-parse --short HEAD) \
	  --picture $(PICTURE)

# RELEASE
# Every run above from an empty build folder and a clean checkout, with the
# summary in runs/release-<commit>.md. WAIVE names a clock that the README
# lists as not met, FORCE=1 accepts local changes, DRY_RUN=1 prints the steps.
release:
	SEED=$(SEED) JOBS=$(JOBS) WAIVE=$(WAIVE) FORCE=$(FORCE) DRY_RUN=$(DRY_RUN) STEPS="$(STEPS)" scripts/release.sh

# The summary writer on stub outputs, in CI with the quick checks
.PHONY: release-test
checks: release-test

release-test:
	python3 scripts/test_release_summary.py

# UNIT TIMING
ooc:
	scripts/ooc_all.sh $(BUILD)/ooc $(SEED)

# MURPHI MODELS
model:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	$(MAKE) -C model/murphi model BUILD=$(abspath $(BUILD))/murphi

# TIMING AND ORDER CHECKS
# The hold parser test and the hold probe run in CI with the quick checks.
.PHONY: timing-test hold-probe order-fault
checks: timing-test hold-probe

timing-test:
	python3 scripts/test_timing.py
	python3 scripts/test_routed_margins.py
	python3 scripts/test_handoff_tables.py
	python3 scripts/test_check_registers.py && python3 scripts/check_registers.py

hold-probe:
	tests/hold/run.sh $(abspath $(BUILD))/hold

order-fault:
	scripts/order_fault.sh $(abspath $(BUILD))/order-fault

clean:
	rm -rf $(BUILD)/*
include scripts/faults.mk
