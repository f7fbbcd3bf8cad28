BUILD := $(abspath $(CURDIR)/../build/model)
RUMUR := rumur
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
THREADS := 4
TIME_LIMIT := 300

MODELS := request_lists list_pipeline

# The picker cycle of request_lists repeats itself once the queue has
# drained, so that model checks deadlock by its liveness property instead.
request_lists_FLAGS := --deadlock-detection off
list_pipeline_FLAGS :=

request_lists_MUTANTS := 1 2 3 4 5 6 7
list_pipeline_MUTANTS := 1 2 3 4 5

.PHONY: all mutants clean $(MODELS)
.SECONDARY:

all: $(MODELS)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) $($*_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(MODELS): %: $(BUILD)/%.bin
	timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || { tail -n 40 $(BUILD)/$@.log; echo "$@ failed or did not finish"; exit 1; }
	grep -E "cover|No error|states, " $(BUILD)/$@.log

# Each mutant removes one rule or bypass and must be caught.
mutants: $(MODELS:%=%_mutants)

%_mutants: %.m
	mkdir -p $(BUILD)
	set -e; for number in $($*_MUTANTS); do \
	  name=$(BUILD)/$*_mutant$$number; \
	  sed 's/^  MUTATION : 0;/  MUTATION : '$$number';/' $< > $$name.m; \
	  $(RUMUR) --quiet --threads $(THREADS) $($*_FLAGS) --output $$name.c $$name.m; \
	  $(CC) $(CFLAGS) -o $$name.bin $$name.c -lpthread; \
	  status=0; timeout $(TIME_LIMIT) $$name.bin > $$name.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || grep -q "not hit" $$name.log; then echo "$* mutant $$number was not caught (status $$status)"; exit 1; fi; \
	  echo "$* mutant $$number: $$(grep -m1 -E 'failed|violated|undefined value' $$name.log | sed 's/^[[:space:]]*//')"; \
	done

clean:
	rm -rf $(BUILD)
