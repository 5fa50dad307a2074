# Model checking of the slot-buffer ordering and the context pipeline

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
MODEL_OUT ?= ../build/model
TIME_LIMIT ?= 300

# A run names its model, the constants it changes and how it must end: pass,
# or fail with one of the listed messages (a broken variant, or a rule as first
# written where the models found a fault).

# adopted rules, one run for each kind of disturbance
buffer-1_model := buffer
buffer-1_set := SLOTS=1 DISTURB=0 SWITCHES=2
buffer-1_expect := pass

buffer-1-gap_model := buffer
buffer-1-gap_set := SLOTS=1 DISTURB=1 SLIPS=0 LOSSES=0 SWITCHES=2
buffer-1-gap_expect := pass

buffer-1-loss_model := buffer
buffer-1-loss_set := SLOTS=1 DISTURB=1 GAPS=0 SLIPS=0 SWITCHES=1
buffer-1-loss_expect := pass

buffer-1-slip_model := buffer
buffer-1-slip_set := SLOTS=1 DISTURB=1 GAPS=0 LOSSES=0 SWITCHES=0
buffer-1-slip_expect := pass

buffer-2_model := buffer
buffer-2_set := SLOTS=2 DISTURB=0 SWITCHES=1
buffer-2_expect := pass

# the same runs with the RTL's reader guard, which leaves out the unselected copy; the
# longer ones start only from pairs within the hitless limit, to stay within the time limit
rtl-guard-1_model := buffer
rtl-guard-1_set := $(buffer-1_set) GUARD_RULE=0
rtl-guard-1_expect := pass

rtl-guard-1-gap_model := buffer
rtl-guard-1-gap_set := $(buffer-1-gap_set) GUARD_RULE=0 DSTART=3
rtl-guard-1-gap_expect := pass

rtl-guard-1-loss_model := buffer
rtl-guard-1-loss_set := $(buffer-1-loss_set) GUARD_RULE=0 DSTART=3 SWITCHES=0
rtl-guard-1-loss_expect := pass

rtl-guard-1-slip_model := buffer
rtl-guard-1-slip_set := $(buffer-1-slip_set) GUARD_RULE=0
rtl-guard-1-slip_expect := pass

rtl-guard-2_model := buffer
rtl-guard-2_set := $(buffer-2_set) GUARD_RULE=0 DSTART=3
rtl-guard-2_expect := pass

ctxpipe_model := ctxpipe
ctxpipe_set :=
ctxpipe_expect := pass

# broken variants, which the checks must catch
no-window_model := buffer
no-window_set := $(buffer-1_set) WINDOW_RULE=0
no-window_expect := egress word from the unselected copy

no-merge_model := buffer
no-merge_set := $(buffer-1_set) LINE_MERGE=0
no-merge_expect := neighbour ring's word lost in a shared line|egress got a word no copy wrote|egress word lost or repeated|egress word from the unselected copy

no-bypass-c1_model := ctxpipe
no-bypass-c1_set := BYPASS_C1=0
no-bypass-c1_expect := comparator snapshot misses an op ahead of it|context update lost

no-bypass-c2_model := ctxpipe
no-bypass-c2_set := BYPASS_C2=0
no-bypass-c2_expect := comparator snapshot misses an op ahead of it|context update lost

late-snapshot_model := ctxpipe
late-snapshot_set := SNAP_AFTER_I2=0
late-snapshot_expect := position snapshot and context disagree

# rules as first written that the models reject, each with the others adopted
cx-seed_model := buffer
cx-seed_set := $(buffer-1-loss_set) SWITCHES=0 SEED_RULE=0
cx-seed_expect := seed for a side that is not aligned and unseeded

cx-epoch_model := buffer
cx-epoch_set := $(buffer-1-slip_set) SEED_RULE=1
cx-epoch_expect := seeded copy numbered like the copy it was seeded from

cx-first_model := buffer
cx-first_set := $(buffer-1_set) FIRST_RULE=0
cx-first_expect := both copies aligned and neither can be seeded

cx-stall_model := buffer
cx-stall_set := $(buffer-1_set) READER_RULE=0
cx-stall_expect := stall granted while the previous one is unused

cx-gap_model := buffer
cx-gap_set := $(buffer-1-gap_set) READER_RULE=0 STALL_RULE=1
cx-gap_expect := egress got a word no copy wrote|egress word lost or repeated|egress word from the unselected copy

cx-load_model := buffer
cx-load_set := $(buffer-2_set) READER_RULE=0 STALL_RULE=1
cx-load_expect := reader word count differs from its ring position

cx-long_model := buffer
cx-long_set := $(buffer-1_set) LONG_RULE=0
cx-long_expect := egress word lost or repeated|egress got a word no copy wrote

cx-window_model := buffer
cx-window_set := $(buffer-1-gap_set) GAP_ROUNDS=2 WINDOW_RULE=1
cx-window_expect := egress word from the unselected copy

CHECKS := buffer-1 buffer-1-gap buffer-1-loss buffer-1-slip buffer-2 ctxpipe \
  rtl-guard-1 rtl-guard-1-gap rtl-guard-1-loss rtl-guard-1-slip rtl-guard-2
BITES := no-window no-merge no-bypass-c1 no-bypass-c2 late-snapshot
COUNTER := cx-seed cx-epoch cx-first cx-stall cx-gap cx-load cx-long cx-window

all: $(addprefix $(MODEL_OUT)/,$(addsuffix .ok,$(CHECKS) $(BITES)))
	@cat $(addprefix $(MODEL_OUT)/,$(addsuffix .ok,$(CHECKS) $(BITES)))

counterexamples: $(addprefix $(MODEL_OUT)/,$(addsuffix .ok,$(COUNTER)))
	@cat $(addprefix $(MODEL_OUT)/,$(addsuffix .ok,$(COUNTER)))

$(MODEL_OUT):
	mkdir -p $@

# Each setting must replace exactly one constant line, or the run stops.
define run
$(MODEL_OUT)/$(1).ok: $($(1)_model).m Makefile | $(MODEL_OUT)
	cp $$< $(MODEL_OUT)/$(1).m
	for s in $($(1)_set); do \
	  name=$$$${s%%=*}; value=$$$${s#*=}; \
	  sed -i "s/^  $$$$name: [0-9]*;/  $$$$name: $$$$value;/" $(MODEL_OUT)/$(1).m; \
	  grep -q "^  $$$$name: $$$$value;" $(MODEL_OUT)/$(1).m || { echo "$(1): no constant $$$$name"; exit 1; }; \
	done
	$(RUMUR) --deadlock-detection stuck --output $(MODEL_OUT)/$(1).c $(MODEL_OUT)/$(1).m
	$(CC) $(CFLAGS) -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
	rc=0; timeout $(TIME_LIMIT) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1 || rc=$$$$?; \
	found=`grep -E 'states, [0-9]+ rules fired' $(MODEL_OUT)/$(1).log | sed 's/^[[:space:]]*//'`; \
	if [ $$$$rc -eq 124 ]; then echo "$(1): time-out after $(TIME_LIMIT) s"; exit 1; fi; \
	if [ "$($(1)_expect)" = pass ]; then \
	  if [ $$$$rc -eq 0 ] && grep -q 'No error found' $(MODEL_OUT)/$(1).log; then \
	    echo "$(1): pass, $$$$found" > $$@; \
	  else \
	    echo "$(1): FAIL, see $(MODEL_OUT)/$(1).log"; grep -A2 'error trace for the error' $(MODEL_OUT)/$(1).log; exit 1; \
	  fi; \
	else \
	  if [ $$$$rc -eq 1 ] && grep -A3 'error trace for the error' $(MODEL_OUT)/$(1).log | grep -qE "$($(1)_expect)"; then \
	    echo "$(1): fails as intended, `grep -A3 'error trace for the error' $(MODEL_OUT)/$(1).log | grep -oE "$($(1)_expect)" | head -1`" > $$@; \
	  else \
	    echo "$(1): expected a failure ($($(1)_expect)), got exit $$$$rc, see $(MODEL_OUT)/$(1).log"; exit 1; \
	  fi; \
	fi
endef

$(foreach r,$(CHECKS) $(BITES) $(COUNTER),$(eval $(call run,$(r))))

clean:
	rm -rf $(MODEL_OUT)

.PHONY: all counterexamples clean
