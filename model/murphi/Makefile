RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16
TIMEOUT ?= 300
# verifier threads, 0 for every hardware thread
THREADS ?= 0
BUILD   ?= ../../build/murphi

MODELS := messages flow_queue

# planted faults, each of which the checker must report
MESSAGES_FAULTS   := 1 2 3 4 5
FLOW_QUEUE_FAULTS := 1 2 3 4 5 6 7 8

FAULTS := $(foreach f,$(MESSAGES_FAULTS),messages_fault$(f)) \
          $(foreach f,$(FLOW_QUEUE_FAULTS),flow_queue_fault$(f))

DEADLOCK_messages   := stuck
DEADLOCK_flow_queue := off

model_of = $(firstword $(subst _fault, ,$(1)))
fault_of = $(lastword $(subst _fault, ,$(1)))

.PHONY: model faults clean $(MODELS)

# Each design run has the machine to itself. The fault copies may be built
# and run in parallel with make -j.
model:
	$(MAKE) messages
	$(MAKE) flow_queue
	$(MAKE) faults

$(BUILD):
	mkdir -p $@

# DESIGN RUNS
# A run passes when it ends without error and every cover was reached. Rumur
# counts a cover that was never reached as an error.
$(MODELS): %: %.m | $(BUILD)
	$(RUMUR) --deadlock-detection $(DEADLOCK_$*) --threads $(THREADS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	status=0; timeout $(TIMEOUT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || status=$$?; \
	end=$$(date +%s); \
	grep -E "states, .* rules fired" $(BUILD)/$*.log | tail -1; \
	echo "$*: exit $$status after $$((end - start)) s"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep "cover .* not hit" $(BUILD)/$*.log; \
	  echo "$*: FAILED, see $(BUILD)/$*.log"; exit 1; \
	fi

# PLANTED FAULTS
# Each fault is switched on in a copy of its model, and that run must end in
# an error. A run that finds nothing, or runs out of time, fails.
faults: $(addprefix $(BUILD)/,$(addsuffix .caught,$(FAULTS)))
	@cat $^

$(BUILD)/%.caught: $(MODELS:=.m) | $(BUILD)
	sed -e "s/^  FAULT: 0;/  FAULT: $(call fault_of,$*);/" $(call model_of,$*).m > $(BUILD)/$*.m
	grep -q "^  FAULT: $(call fault_of,$*);" $(BUILD)/$*.m
	$(RUMUR) --deadlock-detection $(DEADLOCK_$(call model_of,$*)) --threads $(THREADS) \
	  --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@status=0; timeout $(TIMEOUT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ] || ! grep -q "error(s) found" $(BUILD)/$*.log; then \
	  echo "$*: NOT CAUGHT (exit $$status)"; exit 1; \
	fi; \
	message=$$(grep -m1 -A2 "error trace for" $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//'); \
	states=$$(grep -E "states, .* rules fired" $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//'); \
	echo "$*: caught after $$states $$message" > $@

clean:
	rm -rf $(BUILD)
