# Queue model checks

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300
OUT ?= ../build/queue/model

# Each run is MODEL:VARIANT. Variant 0 is the design and must pass; a fault
# variant must fail on the property named below.
RUNS = messages:0 messages:1 messages:2 messages:3 messages:4 messages:5 messages:6 \
       pipeline:0 pipeline:offer pipeline:restart pipeline:progress \
       pipeline:1 pipeline:2 pipeline:3 pipeline:4 pipeline:5 pipeline:6 pipeline:7 \
       pipeline:8 pipeline:9 pipeline:10

expect_messages_1 = invariant "ownership: free slot still due" failed
expect_messages_2 = invariant "ownership: free slot still due" failed
expect_messages_3 = invariant "ownership: free slot still due" failed
expect_messages_4 = invariant "credit conservation" failed
expect_messages_5 = order: new DTU ahead of a committed replay
expect_messages_6 = grant SID out of sequence
expect_pipeline_1 = invariant "ownership: free slot still due" failed
expect_pipeline_2 = invariant "ownership: free slot still due" failed
expect_pipeline_3 = invariant "ownership: free slot still due" failed
expect_pipeline_4 = invariant "credit conservation" failed
expect_pipeline_5 = event for a free slot
expect_pipeline_6 = second replay in the credit handshake
expect_pipeline_7 = stale line state read
expect_pipeline_8 = grant SID out of sequence
expect_pipeline_9 = event for a free slot
expect_pipeline_10 = grant of a slot in use

# Constants that each variant changes. The offer run holds two DTUs
# between grant and written event and disables no line, and the restart
# run enables line 1 again before it has drained.
edit_0 =
edit_offer = -e 's/^  WRITTEN_DEPTH : 1;/  WRITTEN_DEPTH : 2;/' -e 's/^  DISABLE : true;/  DISABLE : false;/'
edit_restart = -e 's/^  RESTART : false;/  RESTART : true;/' -e 's/^  CREDIT : 2;/  CREDIT : 1;/' \
  -e 's/^  LINE0_MESSAGES : true;/  LINE0_MESSAGES : false;/'
edit_progress = -e 's/^  CREDIT : 2;/  CREDIT : 1;/' -e 's/^  PROGRESS : false;/  PROGRESS : true;/'
edit_fault = -e 's/^  FAULT : 0;/  FAULT : $(1);/'

# Fault variants that need the offer or restart run's constants
base_pipeline_8 = $(edit_restart)
base_pipeline_9 = $(edit_restart)
base_pipeline_10 = $(edit_offer)

# Fault variants run on one thread, so that the search is breadth first and
# the counterexample is a shortest one.
threads = $(if $(expect_$(1)_$(2)),1,$(THREADS))
edits = $(if $(filter 0 offer restart progress,$(2)),$(edit_$(2)),$(base_$(1)_$(2)) $(call edit_fault,$(2)))

.PHONY: all clean force
all: $(foreach run,$(RUNS),$(OUT)/$(subst :,_,$(run)).result)
	@pass=$$(grep -l '^PASS' $^ | wc -l); \
	fail=$$(grep -l '^FAIL' $^ | wc -l); \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

$(OUT):
	mkdir -p $@

define run_template
$(OUT)/$(1)_$(2).result: rsi_queue_$(1).m force | $(OUT)
	@echo 'run $(1) $(2): expect $(if $(expect_$(1)_$(2)),$(expect_$(1)_$(2)),no error)'
	@sed -e '' $(call edits,$(1),$(2)) $$< > $(OUT)/$(1)_$(2).m
	@$(RUMUR) --threads $(call threads,$(1),$(2)) --deadlock-detection off \
	  --colour off $(OUT)/$(1)_$(2).m -o $(OUT)/$(1)_$(2).c
	@$(CC) -O2 -mcx16 -o $(OUT)/$(1)_$(2) $(OUT)/$(1)_$(2).c -lpthread
	@start=$$$$(date +%s); \
	timeout $(LIMIT) $(OUT)/$(1)_$(2) > $(OUT)/$(1)_$(2).log 2>&1; \
	status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -o '[0-9]* states, [0-9]* rules fired' $(OUT)/$(1)_$(2).log | tail -1); \
	if [ $$$$status -eq 124 ]; then \
	  verdict="FAIL over the time limit of $(LIMIT) s"; \
	elif [ -z "$$$$states" ] || grep -q 'no start state' $(OUT)/$(1)_$(2).log; then \
	  verdict="FAIL no state count in the log"; \
	$(if $(expect_$(1)_$(2)),\
	elif [ $$$$status -ne 0 ] && grep -qF '$(expect_$(1)_$(2))' $(OUT)/$(1)_$(2).log; then \
	  verdict="PASS counterexample as expected"; \
	else \
	  verdict="FAIL the expected counterexample was not found"; \
	,\
	elif [ $$$$status -eq 0 ] && grep -q 'No error found' $(OUT)/$(1)_$(2).log; then \
	  verdict="PASS no error"; \
	else \
	  verdict="FAIL $$$$(grep -m1 -E 'failed|undefined|error' $(OUT)/$(1)_$(2).log | sed 's/^[[:space:]]*//')"; \
	)\
	fi; \
	echo "$$$$verdict" > $$@; \
	echo "  $$$$verdict, $$$$states, $$$$seconds s"
endef

$(foreach run,$(RUNS),$(eval $(call run_template,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))))))

clean:
	rm -rf $(OUT)
