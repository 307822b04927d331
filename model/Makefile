WORK    ?= /var/cache/rac/model-work
THREADS ?= 2
RUMUR   ?= rumur
CC      ?= gcc
CFLAGS  ?= -std=c11 -O2 -mcx16

RUMUR_FLAGS = --threads $(THREADS) --pack-state off --set-capacity 268435456 \
              --deadlock-detection stuttering

MODELS = bank_pipeline cache_host

# Variants with one rule of the reviewed design switched off, each with the
# message its counterexample must end in.
bank_no_forwarding.source       = bank_pipeline
bank_no_forwarding.switch       = FORWARDING: false;
bank_no_forwarding.expect       = compare used a stale tag word
bank_no_clear_cancel.source     = bank_pipeline
bank_no_clear_cancel.switch     = CLEAR_CANCEL: false;
bank_no_clear_cancel.expect     = double-error clear removed a line installed after the failing read
bank_drop_marks.source          = bank_pipeline
bank_drop_marks.switch          = MARK_SLOT: false;
bank_drop_marks.expect          = tag macro differs from the sequential model
dr01_sweep_hit.source           = cache_host
dr01_sweep_hit.switch           = SWEEP_HIT_MISSES: false;
dr01_sweep_hit.expect           = hit on a line filled through a cleared translation
dr02_stale_response.source      = cache_host
dr02_stale_response.switch      = STALE_RESPONSE_RESENDS: false;
dr02_stale_response.expect      = deadlock
dr06_late_epoch.source          = cache_host
dr06_late_epoch.switch          = EPOCH_AT_TRANSLATION: false;
dr06_late_epoch.expect          = hit on a line filled through a cleared translation
dr06_epoch_wrap.source          = cache_host
dr06_epoch_wrap.switch          = EPOCH_COUNTS: false;
dr06_epoch_wrap.expect          = epoch reused while still outstanding
dr06_held_miss.source           = cache_host
dr06_held_miss.switch           = COUNT_HELD: false;
dr06_held_miss.expect           = epoch reused while still outstanding
ack_before_held_miss.source     = cache_host
ack_before_held_miss.switch     = HELD_BEFORE_ACK: false;
ack_before_held_miss.expect     = miss left after inv_ack with a translation read before the invalidation

VARIANTS = bank_no_forwarding bank_no_clear_cancel bank_drop_marks dr01_sweep_hit \
           dr02_stale_response dr06_late_epoch dr06_epoch_wrap dr06_held_miss \
           ack_before_held_miss

.PHONY: all check counterexamples rumur $(MODELS) $(VARIANTS)

all: check counterexamples

check: $(MODELS)

counterexamples: $(VARIANTS)

rumur:
	@command -v $(RUMUR) >/dev/null || (apt-get update && apt-get install -y rumur)

# MODELS
$(MODELS): %: rumur
	mkdir -p $(WORK)
	$(RUMUR) $(RUMUR_FLAGS) --output $(WORK)/$@.c $@.m
	$(CC) $(CFLAGS) -o $(WORK)/$@ $(WORK)/$@.c -lpthread
	cd $(WORK) && ./$@ > $@.log 2>&1; \
	  status=$$?; grep -v 'states explored in' $@.log | tail -25; exit $$status

# OLD-DESIGN VARIANTS
# Each must fail with its message. Its trace stays in $(WORK)/NAME.log.
$(VARIANTS): %: rumur
	mkdir -p $(WORK)
	sed 's/^\(  $(firstword $(subst :, ,$($@.switch))):\).*/\1 $(lastword $($@.switch))/' \
	  $($@.source).m > $(WORK)/$@.m
	grep -q '^  $($@.switch)' $(WORK)/$@.m
	$(RUMUR) $(RUMUR_FLAGS) --output $(WORK)/$@.c $(WORK)/$@.m
	$(CC) $(CFLAGS) -o $(WORK)/$@ $(WORK)/$@.c -lpthread
	cd $(WORK) && ./$@ > $@.log 2>&1; test $$? -ne 0
	grep -q '$($@.expect)' $(WORK)/$@.log
	@echo "$@: fails as expected ($($@.expect)), trace in $(WORK)/$@.log"
