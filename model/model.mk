# Murphi models, checked with rumur (make model, outside CI)

MODEL_OUT := build/model
MODEL_SECONDS := 300
RUMUR := rumur --threads 4 --deadlock-detection off --pack-state off
MODEL_CC := cc -O2 -mcx16

# Each run is one model with its constants set by sed.
MODEL_RUNS := link_errors link_reset link_resend pipeline

link_errors_SOURCE := model/link.m
link_errors_CONSTANTS := -e 's/^  ERRORS: [0-9]*;/  ERRORS: 2;/' -e 's/^  RESETS: [0-9]*;/  RESETS: 0;/'

link_reset_SOURCE := model/link.m
link_reset_CONSTANTS := -e 's/^  ERRORS: [0-9]*;/  ERRORS: 1;/' -e 's/^  RESETS: [0-9]*;/  RESETS: 1;/'

# A long run of DIMM traffic while a host control flit waits for its replay
LINK_RESEND_CONSTANTS := -e 's/^  ERRORS: [0-9]*;/  ERRORS: 1;/' -e 's/^  RESETS: [0-9]*;/  RESETS: 0;/' \
  -e 's/^  FILLERS: [0-9]*;/  FILLERS: 1;/' -e 's/^  CHAN: [0-9]*;/  CHAN: 1;/' -e 's/^  NCMD: [0-9]*;/  NCMD: 1;/'

link_resend_SOURCE := model/link.m
link_resend_CONSTANTS := $(LINK_RESEND_CONSTANTS)

# The same with re-sent control flits as first sent. It must fail (make model-link_resend_old).
link_resend_old_SOURCE := model/link.m
link_resend_old_CONSTANTS := $(LINK_RESEND_CONSTANTS) -e 's/^  OLD_RESEND: [0-9]*;/  OLD_RESEND: 1;/'

pipeline_SOURCE := model/pipeline.m
pipeline_CONSTANTS :=

.PHONY: model
.PRECIOUS: $(MODEL_OUT)/%.m $(MODEL_OUT)/%.c $(MODEL_OUT)/%.verifier

model: $(addprefix model-,$(MODEL_RUNS))

$(MODEL_OUT)/%.m: FORCE_MODEL
	mkdir -p $(MODEL_OUT)
	sed -e '' $($*_CONSTANTS) $($*_SOURCE) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# A run fails on any error, an uncovered cover, a failed liveness proof or the time limit.
model-%: $(MODEL_OUT)/%.verifier
	/usr/bin/time -f '$* %e s %M KB' -o $(MODEL_OUT)/$*.time timeout $(MODEL_SECONDS) $(abspath $<) > $(MODEL_OUT)/$*.log 2>&1 \
	  || { tail -n 30 $(MODEL_OUT)/$*.log; echo "model $* failed, see $(MODEL_OUT)/$*.log"; exit 1; }
	grep -q 'No error found' $(MODEL_OUT)/$*.log
	grep -h 'states, .* rules fired' $(MODEL_OUT)/$*.log
	cat $(MODEL_OUT)/$*.time

.PHONY: FORCE_MODEL
FORCE_MODEL:
