# Protocol models

MODEL_BUILD = $(BUILD)/model
MODEL_CC = cc -std=c11 -O2 -mcx16
MODEL_THREADS = 8
MODEL_TIMEOUT = 300

# sizes of each run, as model constants
MODEL_ONE_SLICE = SLICE_COUNT=1 PUSH_ENTRIES=2 SLOT_COUNT=3 SNOOP_IDS=2

msg_two_FILE = model/psb_msg.m
msg_two_SET =
msg_one_FILE = model/psb_msg.m
msg_one_SET = $(MODEL_ONE_SLICE)
pipe_FILE = model/psb_pipe.m
pipe_SET =

# weakened rules, each with the error it must stop on
snoop_queue_FILE = model/psb_msg.m
snoop_queue_SET = $(MODEL_ONE_SLICE) SNOOP_OWN_QUEUE=true
snoop_queue_EXPECT = is not the newest|while memory is stale

victim_unmatched_FILE = model/psb_msg.m
victim_unmatched_SET = $(MODEL_ONE_SLICE) VICTIM_UNMATCHED=true
victim_unmatched_EXPECT = is not the newest|while memory is stale

push_ignores_victim_FILE = model/psb_msg.m
push_ignores_victim_SET = $(MODEL_ONE_SLICE) PUSH_IGNORES_VICTIM=true
push_ignores_victim_EXPECT = at most one owned copy

victim_named_at_arrival_FILE = model/psb_msg.m
victim_named_at_arrival_SET = SLICE_COUNT=1 PUSH_ENTRIES=3 SLOT_COUNT=3 VICTIM_NAMED_AT_ARRIVAL=true
victim_named_at_arrival_EXPECT = deadlock

half_sent_answered_FILE = model/psb_msg.m
half_sent_answered_SET = $(MODEL_ONE_SLICE) HALF_SENT_ANSWERED=true
half_sent_answered_EXPECT = open message|between the two beats

gather_miss_bypass_FILE = model/psb_msg.m
gather_miss_bypass_SET = RSP_CREDITS=3 GATHER_MISS_BYPASS=true
gather_miss_bypass_EXPECT = while memory is stale

push_any_consumer_FILE = model/psb_msg.m
push_any_consumer_SET = PUSH_ANY_CONSUMER=true
push_any_consumer_EXPECT = at most one owned copy

second_taker_misses_FILE = model/psb_msg.m
second_taker_misses_SET = $(MODEL_ONE_SLICE) SECOND_TAKER_MISSES=true
second_taker_misses_EXPECT = while memory is stale

load_ignores_entries_FILE = model/psb_pipe.m
load_ignores_entries_SET = LOAD_IGNORES_ENTRIES=true
load_ignores_entries_EXPECT = load hit on

no_load_throttle_FILE = model/psb_pipe.m
no_load_throttle_SET = NO_LOAD_THROTTLE=true
no_load_throttle_EXPECT = waited past the bound

write_before_victim_read_FILE = model/psb_pipe.m
write_before_victim_read_SET = WRITE_BEFORE_VICTIM_READ=true
write_before_victim_read_EXPECT = victim read finds another line

load_ignores_victims_FILE = model/psb_pipe.m
load_ignores_victims_SET = LOAD_IGNORES_VICTIMS=true VICTIM_STAYS_VALID=true
load_ignores_victims_EXPECT = load hit on a departing line

post_before_write_FILE = model/psb_pipe.m
post_before_write_SET = POST_BEFORE_WRITE=true
post_before_write_EXPECT = descriptor posted before its write

MODEL_RUNS = msg_two msg_one pipe
MODEL_HAZARDS = snoop_queue victim_unmatched push_ignores_victim \
  victim_named_at_arrival half_sent_answered gather_miss_bypass \
  push_any_consumer second_taker_misses load_ignores_entries \
  load_ignores_victims no_load_throttle write_before_victim_read \
  post_before_write

# Build one run and check it: $(1) run, $(2) threads, $(3) error it must
# stop on, empty when it must pass.
define model_check
	@command -v rumur > /dev/null || { echo "model $(1): rumur not found (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@echo "model $(1): generating from $($(1)_FILE) $($(1)_SET)"
	@cp $($(1)_FILE) $(MODEL_BUILD)/$(1).m
	@for setting in $($(1)_SET); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_BUILD)/$(1).m; \
	  grep -q "^  $$name: $$value;" $(MODEL_BUILD)/$(1).m || { echo "model $(1): no constant $$name"; exit 1; }; \
	done
	@rumur --quiet --threads $(2) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model $(1): checking, at most $(MODEL_TIMEOUT) s"
	@start=$$(date +%s); \
	status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	explored=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*//'); \
	reason=$$(grep -A2 'error trace for' $(MODEL_BUILD)/$(1).log | tail -1 | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //'); \
	if [ $$status -eq 124 ]; then \
	  echo "model $(1): FAIL, cut off after $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ -z "$$explored" ]; then \
	  echo "model $(1): FAIL, no state count in $(MODEL_BUILD)/$(1).log"; exit 1; \
	elif [ -z "$(3)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): FAIL, $$reason (trace in $(MODEL_BUILD)/$(1).log)"; exit 1; \
	  fi; \
	  echo "model $(1): pass, $$explored (wall $$seconds s)"; \
	else \
	  if [ $$status -eq 0 ] || ! echo "$$reason" | grep -qE '$(3)'; then \
	    echo "model $(1): FAIL, expected '$(3)', got '$$reason'"; exit 1; \
	  fi; \
	  echo "model $(1): fails as expected, $$reason, $$explored (wall $$seconds s)"; \
	fi
endef

.PHONY: model model-hazards
.NOTPARALLEL: model model-hazards

model: $(addprefix model-run-,$(MODEL_RUNS))

model-hazards: $(addprefix model-hazard-,$(MODEL_HAZARDS))

model-run-%:
	$(call model_check,$*,$(MODEL_THREADS),)

# One thread gives the same shortest trace on every run.
model-hazard-%:
	$(call model_check,$*,1,$($*_EXPECT))
