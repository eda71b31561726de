# Murphi models of the interlock, checked with rumur

MODEL_DIR := $(CURDIR)
SCRATCH   ?= $(MODEL_DIR)/../build/scratch-model
THREADS   ?= 4
LIMIT     ?= 300
RUMUR     ?= rumur
CC        ?= cc
CFLAGS    := -O2 -mcx16
LDLIBS    := -lpthread

MODELS := qdu_messages qdu_pipeline

# Faults from the design round, each with the message its counterexample must end on
FAULTS := r3-close-alone id-free-at-decision access-after-grant held-waits-own-grant r1-forward-one r1-forward-two \
          r6-write-before-placement r7-stale-compares decrement-after-input-read

r3-close-alone.model            := qdu_messages
r3-close-alone.edit             := s/^  CLOSE_OLDER_FIRST : true;/  CLOSE_OLDER_FIRST : false;/
r3-close-alone.expect           := every quad that arrives is granted

id-free-at-decision.model       := qdu_messages
id-free-at-decision.edit        := s/^  FREE_ID_AT_PORT : true;/  FREE_ID_AT_PORT : false;/
id-free-at-decision.expect      := shader array receives a warp ID that it still holds

access-after-grant.model        := qdu_messages
access-after-grant.edit         := s/^  COMPLETE_AFTER_ACCESS : true;/  COMPLETE_AFTER_ACCESS : false;/
access-after-grant.expect       := pixel accessed out of primitive order

held-waits-own-grant.model      := qdu_messages
held-waits-own-grant.edit       := s/^  HELD_WAITS_FOR_OLDER : true;/  HELD_WAITS_FOR_OLDER : false;/
held-waits-own-grant.expect     := every quad that arrives is granted

r1-forward-one.model            := qdu_pipeline
r1-forward-one.edit             := s/^  FORWARD_STAGES : 3;/  FORWARD_STAGES : 1;/
r1-forward-one.expect           := forwarded count differs from the quads in flight

r1-forward-two.model            := qdu_pipeline
r1-forward-two.edit             := s/^  FORWARD_STAGES : 3;/  FORWARD_STAGES : 2;/
r1-forward-two.expect           := forwarded count differs from the quads in flight

r6-write-before-placement.model := qdu_pipeline
r6-write-before-placement.edit  := s/^  WRITE_PLACED_ONLY : true;/  WRITE_PLACED_ONLY : false;/
r6-write-before-placement.expect := forwarded count differs from the quads in flight

r7-stale-compares.model         := qdu_pipeline
r7-stale-compares.edit          := s/^  CORRECT_COMPARES : true;/  CORRECT_COMPARES : false;/
r7-stale-compares.expect        := warp holds one entry twice

decrement-after-input-read.model  := qdu_pipeline
decrement-after-input-read.edit   := s/^  DECREMENT_SKIPS_INPUT_READ : true;/  DECREMENT_SKIPS_INPUT_READ : false;/; s/^  RING       : 3;/  RING       : 2;/
decrement-after-input-read.expect := counts at rest equal the quads in flight

# Decided rules at other sizes: with three quads a stall at placement behind
# a pending decrement needs a ring of two IDs, and the pipeline model runs at
# both bank counts. The message model has no banks.
VARIANTS := pipeline-ring2 pipeline-16-banks pipeline-16-banks-ring2

pipeline-ring2.model := qdu_pipeline
pipeline-ring2.edit  := s/^  RING       : 3;/  RING       : 2;/

pipeline-16-banks.model := qdu_pipeline
pipeline-16-banks.edit  := s/^  BANKS      : 8;/  BANKS      : 16;/

pipeline-16-banks-ring2.model := qdu_pipeline
pipeline-16-banks-ring2.edit  := s/^  BANKS      : 8;/  BANKS      : 16;/; s/^  RING       : 3;/  RING       : 2;/

.PHONY: all model model-faults clean $(MODELS:%=check-%) $(FAULTS:%=fault-%) $(VARIANTS:%=variant-%)

all: model

model: $(MODELS:%=check-%) $(VARIANTS:%=variant-%)

model-faults: $(FAULTS:%=fault-%)

$(SCRATCH):
	mkdir -p $@

# Decided rules: the run must end without error inside the time limit
$(MODELS:%=check-%): check-%: % | $(SCRATCH)
	@true

$(MODELS): %: $(MODEL_DIR)/%.m | $(SCRATCH)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection off --output $(SCRATCH)/$@.c $<
	$(CC) $(CFLAGS) -o $(SCRATCH)/$@ $(SCRATCH)/$@.c $(LDLIBS)
	@status=0; timeout $(LIMIT) $(SCRATCH)/$@ > $(SCRATCH)/$@.log 2>&1 || status=$$?; \
	grep -E 'states, .* rules fired' $(SCRATCH)/$@.log | sed 's/^[[:space:]]*/$@: /'; \
	if [ $$status -eq 124 ]; then echo "$@: FAIL, ran past $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(SCRATCH)/$@.log; then \
	  grep -E 'Assertion failed|violated|Invariant|read of undefined|error' $(SCRATCH)/$@.log | head -3; \
	  echo "$@: FAIL, see $(SCRATCH)/$@.log"; exit 1; fi; \
	echo "$@: PASS"

$(VARIANTS:%=variant-%): variant-%: | $(SCRATCH)
	sed -e '$($*.edit)' $(MODEL_DIR)/$($*.model).m > $(SCRATCH)/$*.m
	@if cmp -s $(MODEL_DIR)/$($*.model).m $(SCRATCH)/$*.m; then echo "$*: size not found in $($*.model).m"; exit 1; fi
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection off --output $(SCRATCH)/$*.c $(SCRATCH)/$*.m
	$(CC) $(CFLAGS) -o $(SCRATCH)/$* $(SCRATCH)/$*.c $(LDLIBS)
	@status=0; timeout $(LIMIT) $(SCRATCH)/$* > $(SCRATCH)/$*.log 2>&1 || status=$$?; \
	grep -E 'states, .* rules fired' $(SCRATCH)/$*.log | sed 's/^[[:space:]]*/$*: /'; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, ran past $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(SCRATCH)/$*.log; then \
	  grep -E 'Assertion failed|violated|Invariant|read of undefined|error' $(SCRATCH)/$*.log | head -3; \
	  echo "$*: FAIL, see $(SCRATCH)/$*.log"; exit 1; fi; \
	echo "$*: PASS"

# Old rules: the run must fail, and on the expected check. One thread keeps
# the search breadth first, so the trace is a shortest one and repeatable.
$(FAULTS:%=fault-%): fault-%: | $(SCRATCH)
	sed -e '$($*.edit)' $(MODEL_DIR)/$($*.model).m > $(SCRATCH)/$*.m
	@if cmp -s $(MODEL_DIR)/$($*.model).m $(SCRATCH)/$*.m; then echo "$*: switch not found in $($*.model).m"; exit 1; fi
	$(RUMUR) --quiet --threads 1 --deadlock-detection off --output $(SCRATCH)/$*.c $(SCRATCH)/$*.m
	$(CC) $(CFLAGS) -o $(SCRATCH)/$* $(SCRATCH)/$*.c $(LDLIBS)
	@status=0; timeout $(LIMIT) $(SCRATCH)/$* > $(SCRATCH)/$*.log 2>&1 || status=$$?; \
	grep -E 'states, .* rules fired' $(SCRATCH)/$*.log | sed 's/^[[:space:]]*/$*: /'; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "$*: FAIL, no counterexample"; exit 1; fi; \
	if ! grep -qF '$($*.expect)' $(SCRATCH)/$*.log; then \
	  grep -E 'Assertion failed|violated|read of undefined' $(SCRATCH)/$*.log | head -3; \
	  echo "$*: FAIL, counterexample on another check"; exit 1; fi; \
	echo "$*: counterexample found ($($*.expect)), trace in $(SCRATCH)/$*.log"

clean:
	rm -rf $(SCRATCH)
