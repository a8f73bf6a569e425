# Protocol models

SHELL := /bin/bash
RUMUR ?= rumur
CC := cc
BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300

MODELS := $(basename $(wildcard *.m))

.PHONY: all clean $(MODELS:%=run-%)
.SECONDARY:

all: $(MODELS:%=run-%)

# Generate and compile each verifier
$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# Run each verifier, failing on any error, uncovered case or time-out
$(MODELS:%=run-%): run-%: $(BUILD)/%
	@echo "model $*: checking, limit $(TIME_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E "states, .* rules fired" $(BUILD)/$*.log | sed "s/^[[:space:]]*/model $*: /"; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, stopped after $(TIME_LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -A2 "error trace for the error" $(BUILD)/$*.log | tail -1; \
	  grep "not hit" $(BUILD)/$*.log; \
	  echo "model $*: FAIL (log in $(BUILD)/$*.log)"; exit 1; \
	else \
	  echo "model $*: PASS in $$seconds s"; \
	fi

clean:
	rm -rf $(BUILD)
