# Ordering models

BUILD := $(abspath $(CURDIR)/../build/model)
RUMUR := rumur
RUMURFLAGS := --threads 1 --quiet
CC := cc
CFLAGS := -O2 -mcx16 -pthread
LIMIT := 300

# Replace a design constant in a copy of the model
set = -e 's/^  $(1): .*;/  $(1): $(2);/'

# Build and run one variant: name, model, sed edits, expected error text (empty for a pass).
# A time-out, a crash or any other error than the expected one fails the target.
define check
	@mkdir -p $(BUILD)
	@echo "[$(1)] generating the checker from $(2).m"
	@sed -e '' $(3) $(2).m > $(BUILD)/$(1).m
	@$(RUMUR) $(RUMURFLAGS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@echo "[$(1)] compiling"
	@$(CC) $(CFLAGS) $(BUILD)/$(1).c -o $(BUILD)/$(1)
	@echo "[$(1)] checking, limit $(LIMIT) s"
	@status=0; timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$(1).log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then echo "[$(1)] FAIL: time-out after $(LIMIT) s"; exit 1; fi; \
	if [ -z "$(4)" ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$(1).log; then \
	    echo "[$(1)] PASS: $$summary"; \
	  else \
	    echo "[$(1)] FAIL: status $$status, see $(BUILD)/$(1).log"; \
	    grep -A 2 'error trace for the error' $(BUILD)/$(1).log | tail -n 1; \
	    exit 1; \
	  fi; \
	else \
	  if [ $$status -eq 1 ] && grep -A 2 'error trace for the error' $(BUILD)/$(1).log | grep -q -F "$(4)"; then \
	    echo "[$(1)] violation found as expected: $(4) ($$summary)"; \
	  else \
	    echo "[$(1)] FAIL: expected \"$(4)\", status $$status, see $(BUILD)/$(1).log"; \
	    exit 1; \
	  fi; \
	fi
endef

.PHONY: all messages pipeline mutant readings clean

all: messages pipeline

messages:
	$(call check,messages,messages,,)

# The pipeline model gets two threads, because on one it passes the 300 s
# limit when the machine runs other jobs
pipeline: RUMURFLAGS := --threads 2 --quiet
pipeline:
	$(call check,pipeline,pipeline,,)

# Broken variants that must fail
mutant:
	$(call check,messages_no_references,messages,$(call set,HONOUR_REFERENCES,false),window cut from a reused line)
	$(call check,messages_no_clear,messages,$(call set,FREE_CLEARS_MIRROR,false),window holds bytes of an older object)
	$(call check,pipeline_two_records,pipeline,$(call set,RECORDS,2),object state update lost)
	$(call check,pipeline_no_beat_forwarding,pipeline,$(call set,FORWARD_BEAT,false),fetch of a complete window)
	$(call check,pipeline_no_references,pipeline,$(call set,HONOUR_REFERENCES,false),window cut from a missing or reused line)
	$(call check,pipeline_no_admission,pipeline,$(call set,ADMIT_ABOVE_RESERVE,false),beat finds no slot)

# Other readings of the rules, each with the result recorded in the model checking document
readings:
	$(call check,messages_last_reply_object,messages,$(call set,PIN_REPLY_PAIR,false) $(call set,PIN_LAST_REPLY_OBJECT,true),)
	$(call check,messages_waiting_hold,messages,$(call set,PIN_REPLY_PAIR,false) $(call set,WAITING_PROBES_HOLD_SLOTS,true),deadlock)
	$(call check,messages_no_pins,messages,$(call set,PIN_REPLY_PAIR,false),no fetched probe waits once every reply has arrived)
	$(call check,messages_probe_hold,messages,$(call set,PIN_REPLY_PAIR,false) $(call set,FETCHED_PROBES_HOLD_REPLY,true),deadlock)
	$(call check,messages_probe_hold_one_fetch,messages,$(call set,PIN_REPLY_PAIR,false) $(call set,FETCHED_PROBES_HOLD_REPLY,true) $(call set,ONE_FETCH_PER_OBJECT,true),)
	$(call check,messages_report_on_free_slots,messages,$(call set,REPORT_WAITS_FOR_REPLIES,false),free during a fetch reply)
	$(call check,pipeline_reserve_for_held_windows,pipeline,$(call set,HISTORY_SLOTS,4) $(call set,ADMIT_HELD_WINDOWS,false),deadlock)

clean:
	rm -rf $(BUILD)
