# Top-level testbench: the FPGA top level in Verilator, driven from C++ models.
ROOT   := $(abspath ..)
BUILD  ?= $(ROOT)/build/tb
JOBS   ?= 8

PRIMITIVES := $(sort $(wildcard primitives/*.sv))
PACKAGES   := $(ROOT)/rtl/core/packer_pkg.sv $(ROOT)/rtl/core/link_pkg.sv
CORE       := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard $(ROOT)/rtl/core/*.sv)))
DESIGN     := $(CORE) $(sort $(wildcard $(ROOT)/rtl/wrap/fpga/*.sv)) $(sort $(wildcard $(ROOT)/rtl/shell/*.sv))

# NETLIST BUILD
# The synthesized netlist runs on the cell models of yosys. That library leaves
# the block RAM an empty black box, has no multiplier, and tests T against Z in
# its I/O buffer, which Verilator rejects, so tb/netlist models these three.
# They are read first, and Verilator keeps the first of two declarations.
NETLIST_FILE ?= $(ROOT)/build/netlist/top.v

ifeq ($(NETLIST),1)
  CELLS   := $(shell yosys-config --datdir)/ecp5
  DESIGN  := $(sort $(wildcard netlist/*.sv)) $(CELLS)/cells_sim.v $(abspath $(NETLIST_FILE))
  OBJECTS := $(BUILD)/netlist-obj
  NETLIST_FLAGS := -Wno-MODDUP +define+NO_INCLUDES +define+NETLIST +incdir+$(CELLS)
else ifeq ($(COVERAGE),1)
  OBJECTS := $(BUILD)/coverage-obj
else
  OBJECTS := $(BUILD)/obj
endif

MODEL_SOURCES := $(shell grep -L 'int main' $(ROOT)/model/src/*.cpp 2>/dev/null)
SOURCES       := $(abspath $(sort $(wildcard src/*.cpp))) $(MODEL_SOURCES)
BINARY        := $(OBJECTS)/testbench

VERILATOR_FLAGS := --cc --exe --build --timing -j $(JOBS) --top-module harness \
  --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --x-assign unique --x-initial unique \
  -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model/include -I$(abspath src)" -O3 \
  --Mdir $(OBJECTS) -o testbench $(if $(filter 1,$(COVERAGE)),--coverage-line) $(NETLIST_FLAGS)

.PHONY: binary short long coverage clean

binary: $(BINARY)

$(BINARY): $(PRIMITIVES) harness.sv $(DESIGN) $(SOURCES) $(wildcard src/*.h) $(ROOT)/model/include/packer_model.h
	@mkdir -p $(OBJECTS)
	verilator $(VERILATOR_FLAGS) $(PRIMITIVES) $(DESIGN) harness.sv $(SOURCES) > $(OBJECTS)/verilator.log 2>&1 \
	  || (tail -40 $(OBJECTS)/verilator.log; exit 1)

short: binary
	BUILD=$(BUILD) ./run.sh --list short.list

long: binary
	BUILD=$(BUILD) ./run.sh --list long.list

# Line coverage of the design's RTL over the short set, at least COVERAGE_BAR percent.
COVERAGE_BAR ?= 90

coverage:
	$(MAKE) COVERAGE=1 binary
	rm -f $(BUILD)/coverage/*.dat
	BUILD=$(BUILD) ./run.sh --coverage --list short.list || true
	verilator_coverage --write-info $(BUILD)/coverage/merged.info $(BUILD)/coverage/*.dat
	awk -F'[:,]' '/^SF:/ { keep = index($$2, "/rtl/") > 0 } \
	  keep && /^DA:/ { lines++; if ($$3 > 0) hit++ } \
	  END { if (!lines) { print "no RTL lines in the coverage data"; exit 1 } \
	        printf "RTL line coverage %d of %d, %.1f%%, bar $(COVERAGE_BAR)%%\n", hit, lines, 100 * hit / lines; \
	        if (100 * hit < $(COVERAGE_BAR) * lines) { print "coverage below the bar"; exit 1 } }' \
	  $(BUILD)/coverage/merged.info

clean:
	rm -rf $(BUILD)/obj $(BUILD)/coverage-obj $(BUILD)/coverage $(BUILD)/netlist-obj $(BUILD)/netlist-logs
