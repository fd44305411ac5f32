# ============================================================================
# model.mk : rumur runs of the block-buffer protocol models
# ============================================================================

MODEL_SRC     := model/murphi
MODEL_OUT     := build/murphi
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_THREADS ?= 4

RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --quiet
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

.PHONY: model model-pass model-fail model-force

model: model-pass model-fail

# ----------------------------------------------------------------------------
# variants
# ----------------------------------------------------------------------------

# Each variant is its model with some constants changed.
VARIANT_buffers_rotation     := buffers.m
VARIANT_buffers_oldest       := buffers.m  OLDEST_FIRST=true
VARIANT_pipeline_rotation    := pipeline.m
VARIANT_pipeline_oldest      := pipeline.m OLDEST_FIRST=true
VARIANT_buffers_early        := buffers.m  EARLY_RELEASE=true
VARIANT_buffers_config_stall := buffers.m  CONFIG_ANYWHERE=true
VARIANT_buffers_wait_rot     := buffers.m  MAX_WAIT=2
VARIANT_buffers_wait_old     := buffers.m  MAX_WAIT=2 OLDEST_FIRST=true
VARIANT_buffers_credit       := buffers.m  CREDIT_BARRIER=false
VARIANT_pipeline_early_write := pipeline.m WRITE_STAGE=0

# Broken variants and the messages that each may report. The threads meet
# the errors in a different order from run to run.
EXPECT_buffers_early        := write lands on an unread word|word of another block
EXPECT_buffers_config_stall := deadlock
EXPECT_buffers_wait_rot     := refused read waits at most
EXPECT_buffers_wait_old     := refused read waits at most
EXPECT_buffers_credit       := released count never passes the grants
EXPECT_pipeline_early_write := two accesses to one bank at one edge|read returned a word

PASS_RUNS := buffers_rotation buffers_oldest pipeline_rotation pipeline_oldest
FAIL_RUNS := buffers_early buffers_config_stall buffers_wait_rot \
             buffers_wait_old buffers_credit pipeline_early_write

model-pass: $(addprefix $(MODEL_OUT)/,$(addsuffix .pass,$(PASS_RUNS)))
model-fail: $(addprefix $(MODEL_OUT)/,$(addsuffix .fail,$(FAIL_RUNS)))

# ----------------------------------------------------------------------------
# build one verifier
# ----------------------------------------------------------------------------

variant_source = $(word 1,$(VARIANT_$(1)))
variant_edits  = $(foreach setting,$(wordlist 2,9,$(VARIANT_$(1))),\
  -e 's/^\(  $(word 1,$(subst =, ,$(setting))) *:\).*/\1 $(word 2,$(subst =, ,$(setting)));/')

.PRECIOUS: $(MODEL_OUT)/%.m $(MODEL_OUT)/%.c $(MODEL_OUT)/%.verifier

.SECONDEXPANSION:
# Every run starts again from the source, so that a missing or failing
# rumur fails the target.
$(MODEL_OUT)/%.m: $(MODEL_SRC)/$$(call variant_source,$$*) model-force
	mkdir -p $(MODEL_OUT)
	sed -e '' $(call variant_edits,$*) $(MODEL_SRC)/$(call variant_source,$*) > $@.tmp
	mv $@.tmp $@

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# run
# ----------------------------------------------------------------------------

# A passing run must print rumur's own verdict over a nonempty state space,
# so a verifier that cannot run or a truncated model fails the target too.
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.verifier
	./$< > $(MODEL_OUT)/$*.log 2>&1 || ( tail -40 $(MODEL_OUT)/$*.log; false )
	grep -q "No error found" $(MODEL_OUT)/$*.log
	grep -Eq "^[[:space:]]*[1-9][0-9]* states," $(MODEL_OUT)/$*.log
	grep -E "states,|cover" $(MODEL_OUT)/$*.log | tee $@

# A broken variant must stop with one of its own messages.
$(MODEL_OUT)/%.fail: $(MODEL_OUT)/%.verifier
	if ./$< > $(MODEL_OUT)/$*.log 2>&1; then echo "$*: no error found"; false; fi
	grep -Eq "$(EXPECT_$*)" $(MODEL_OUT)/$*.log || ( tail -40 $(MODEL_OUT)/$*.log; false )
	grep -E -m1 "$(EXPECT_$*)" $(MODEL_OUT)/$*.log | tee $@

model-force:
