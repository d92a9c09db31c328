MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_CFLAGS := -O2 -mcx16

# runs: model file, constants changed (NAME=VALUE), deadlock mode, and the
# error that the run must report as an extended regular expression (empty
# for a run that must pass)
MODEL_RUNS := messages messages_errors messages_three_flushes messages_early_block_free \
  tracker tracker_direct_write \
  messages_no_flush_barrier messages_early_slot_free \
  messages_any_answer messages_untagged_answer messages_tag_only \
  tracker_done_at_event tracker_free_during_readback tracker_leave_at_select \
  tracker_short_settle tracker_no_lookup_hold

model_file_messages := messages
model_set_messages :=
model_deadlock_messages := stuck
model_expect_messages :=

model_file_messages_errors := messages
model_set_messages_errors := ERRORS=1 CORE_RESETS=0
model_deadlock_messages_errors := stuck
model_expect_messages_errors :=

model_file_messages_three_flushes := messages
model_set_messages_three_flushes := CORE_RESETS=2 UNITS=3
model_cover_messages_three_flushes := yes
model_deadlock_messages_three_flushes := stuck
model_expect_messages_three_flushes :=

model_file_messages_early_block_free := messages
model_set_messages_early_block_free := EARLY_BLOCK_FREE=true
model_deadlock_messages_early_block_free := stuck
model_expect_messages_early_block_free :=

model_file_tracker := tracker
model_set_tracker :=
model_deadlock_tracker := stuttering
model_expect_tracker :=

model_file_tracker_direct_write := tracker
model_set_tracker_direct_write := WRITE_STAGE=false SETTLE=2 JOIN_STAGE=false
model_deadlock_tracker_direct_write := stuttering
model_expect_tracker_direct_write :=

model_file_messages_no_flush_barrier := messages
model_set_messages_no_flush_barrier := NO_FLUSH_BARRIER=true
model_deadlock_messages_no_flush_barrier := stuck
model_expect_messages_no_flush_barrier := completion arrives for a tag that is not outstanding|lands in a reused

model_file_messages_early_slot_free := messages
model_set_messages_early_slot_free := EARLY_SLOT_FREE=true
model_deadlock_messages_early_slot_free := stuck
model_expect_messages_early_slot_free := member completion arrives for a tag that is not outstanding|lands in a reused slot

model_file_messages_any_answer := messages
model_set_messages_any_answer := CORE_RESETS=2 UNITS=3 ANY_ANSWER_CLEARS=true
model_deadlock_messages_any_answer := stuck
model_expect_messages_any_answer := unit completion arrives for a tag that is not outstanding|lands in a reused block|tag is issued twice

model_file_messages_untagged_answer := messages
model_set_messages_untagged_answer := CORE_RESETS=2 UNITS=3 UNTAGGED_ANSWER=true
model_deadlock_messages_untagged_answer := stuck
model_expect_messages_untagged_answer := unit completion arrives for a tag that is not outstanding|lands in a reused block|tag is issued twice

model_file_messages_tag_only := messages
model_set_messages_tag_only := CORE_RESETS=2 UNITS=3 TAG_ONLY=true
model_deadlock_messages_tag_only := stuck
model_expect_messages_tag_only := unit completion arrives for a tag that is not outstanding|lands in a reused block|tag is issued twice

model_file_tracker_done_at_event := tracker
model_set_tracker_done_at_event := DONE_AT_EVENT=true
model_deadlock_tracker_done_at_event := stuttering
model_expect_tracker_done_at_event := deadlock

model_file_tracker_free_during_readback := tracker
model_set_tracker_free_during_readback := FREE_DURING_READBACK=true
model_deadlock_tracker_free_during_readback := stuttering
model_expect_tracker_free_during_readback := invariant "no slot is freed while a sub-read reads it back" failed

model_file_tracker_leave_at_select := tracker
model_set_tracker_leave_at_select := LEAVE_AT_SELECT=true
model_deadlock_tracker_leave_at_select := stuttering
model_expect_tracker_leave_at_select := invariant "no slot is freed while a sub-read reads it back" failed

model_file_tracker_short_settle := tracker
model_set_tracker_short_settle := SETTLE=2
model_deadlock_tracker_short_settle := stuttering
model_expect_tracker_short_settle := an allocation overwrites a valid entry

model_file_tracker_no_lookup_hold := tracker
model_set_tracker_no_lookup_hold := NO_LOOKUP_HOLD=true
model_deadlock_tracker_no_lookup_hold := stuttering
model_expect_tracker_no_lookup_hold := invariant "no slot is freed with joins outstanding" failed

.PHONY: model

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)
	@echo "model: $(words $(MODEL_RUNS)) runs as expected"

# a changed constant must exist in the model, and the cover statements of the
# specified design are left out of its variants, which would not reach them,
# unless the run changes sizes only and sets model_cover.
# a run that must fail uses one thread, so that its counterexample is the
# shortest and the same in every run.
$(MODEL_BUILD)/%.pass: model/messages.m model/tracker.m model/model.mk
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@rm -f $@
	cp model/$(model_file_$*).m $(MODEL_BUILD)/$*.m
	for setting in $(model_set_$*); do \
	  name=$${setting%%=*}; \
	  grep -q "^  $$name : " $(MODEL_BUILD)/$*.m || { echo "model: $* has no constant $$name" >&2; exit 1; }; \
	  sed -i "s/^  $$name : .*;/  $$name : $${setting#*=};/" $(MODEL_BUILD)/$*.m; \
	done
	if [ -n "$(model_set_$*)" ] && [ -z "$(model_cover_$*)" ]; then sed -i '/^ *cover /d' $(MODEL_BUILD)/$*.m; fi
	rumur --threads $(if $(model_expect_$*),1,$(MODEL_THREADS)) --deadlock-detection $(model_deadlock_$*) \
	  --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	status=0; \
	start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	echo "$* $$(( $$(date +%s) - start )) s, $$(grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_SECONDS) s" >&2; exit 1; fi; \
	if [ -z '$(model_expect_$*)' ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    grep -v 'states explored\|constraints proved' $(MODEL_BUILD)/$*.log | head -200 >&2; \
	    echo "model: $* failed, see $(MODEL_BUILD)/$*.log" >&2; exit 1; \
	  fi; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qE '$(model_expect_$*)' $(MODEL_BUILD)/$*.log; then \
	    echo "model: $* did not report: $(model_expect_$*)" >&2; exit 1; \
	  fi; \
	fi
	touch $@
