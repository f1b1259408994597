BUILD   ?= $(abspath $(CURDIR)/../build/murphi)
RUMUR   ?= rumur
CC      := gcc
CFLAGS  := -std=c11 -O2 -mcx16
THREADS ?= 4
LIMIT   ?= 300
comma   := ,

# every run uses $(THREADS) threads, so runs go one at a time
.NOTPARALLEL:
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

# CHECKED RUNS
# A run takes its model's constants, with the settings below, and must end with no error.

messages_traffic_MODEL       := lb_messages
messages_traffic_SET         := CORE_RESETS=0 EGRESS_RESETS=0
messages_traffic_DEADLOCK    := stuck

messages_resets_MODEL        := lb_messages
messages_resets_SET          := PACKETS=2 MARKERS=2
messages_resets_DEADLOCK     := stuck
messages_resets_LIVENESS     := no

messages_core_twice_MODEL    := lb_messages
messages_core_twice_SET      := PACKETS=2 MARKERS=0 CORE_RESETS=2
messages_core_twice_DEADLOCK := stuck

messages_short_egress_MODEL    := lb_messages
messages_short_egress_SET      := PACKETS=2 MARKERS=1 SHORT_EGRESS_RESETS=true
messages_short_egress_DEADLOCK := stuck
messages_short_egress_LIVENESS := no

pipeline_holding_MODEL       := lb_pipeline
pipeline_holding_SET         := MARKERS=0 CLOSES=0
pipeline_holding_LIVENESS    := no

pipeline_markers_MODEL       := lb_pipeline
pipeline_markers_SET         := PACKETS=3 MARKERS=1 CLOSES=0
pipeline_markers_LIVENESS    := no

pipeline_closes_MODEL        := lb_pipeline
pipeline_closes_SET          := PACKETS=3 MARKERS=0

CHECKED := messages_traffic messages_resets messages_core_twice messages_short_egress \
           pipeline_holding pipeline_markers pipeline_closes

# BROKEN VARIANTS
# Each one switches on a known fault and must stop with the error named in _EXPECT.
# They run on one thread, so that the search order and the first error found repeat.

broken_write_side_adopts_MODEL    := lb_messages
broken_write_side_adopts_SET      := PACKETS=2 MARKERS=1 WRITE_SIDE_ADOPTS=true
broken_write_side_adopts_DEADLOCK := stuck
broken_write_side_adopts_EXPECT   := write pointer ahead of the read pointer by more than the depth

broken_read_before_flush_MODEL    := lb_messages
broken_read_before_flush_SET      := PACKETS=2 MARKERS=1 CORE_RESETS=0 READ_BEFORE_FLUSH=true
broken_read_before_flush_DEADLOCK := stuck
broken_read_before_flush_EXPECT   := stale word delivered after its packet was closed

broken_short_quiet_MODEL    := lb_messages
broken_short_quiet_SET      := PACKETS=2 MARKERS=0 CORE_RESETS=2 SHORT_QUIET=true
broken_short_quiet_DEADLOCK := stuck
broken_short_quiet_EXPECT   := flush took a write pointer in transition

broken_request_before_stop_MODEL    := lb_messages
broken_request_before_stop_SET      := PACKETS=2 MARKERS=0 REQUEST_BEFORE_STOP=true
broken_request_before_stop_DEADLOCK := stuck
broken_request_before_stop_EXPECT   := flush while the queue is open

broken_ack_before_settle_MODEL    := lb_messages
broken_ack_before_settle_SET      := PACKETS=2 MARKERS=0 ACK_BEFORE_SETTLE=true
broken_ack_before_settle_DEADLOCK := stuck
broken_ack_before_settle_EXPECT   := queue reopened before its read pointer copy settled

broken_flush_ack_cleared_MODEL    := lb_messages
broken_flush_ack_cleared_SET      := PACKETS=2 MARKERS=0 FLUSH_ACK_CLEARED_BY_EGRESS_RESET=true
broken_flush_ack_cleared_DEADLOCK := stuck
broken_flush_ack_cleared_EXPECT   := flush acknowledged without a request

broken_flush_requested_kept_MODEL    := lb_messages
broken_flush_requested_kept_SET      := PACKETS=2 MARKERS=0 CORE_RESETS=2 FLUSH_REQUESTED_KEPT=true
broken_flush_requested_kept_DEADLOCK := stuck
broken_flush_requested_kept_EXPECT   := flush acknowledged without a request

broken_egress_down_ignored_MODEL    := lb_messages
broken_egress_down_ignored_SET      := PACKETS=2 MARKERS=0 SHORT_EGRESS_RESETS=true EGRESS_DOWN_IGNORED=true
broken_egress_down_ignored_DEADLOCK := stuck
broken_egress_down_ignored_EXPECT   := deadlock

broken_crossing_cleared_MODEL    := lb_messages
broken_crossing_cleared_SET      := PACKETS=2 MARKERS=1 CROSSING_CLEARED_BY_CORE_RESET=true
broken_crossing_cleared_DEADLOCK := stuck
broken_crossing_cleared_EXPECT   := marker request with an empty crossing register

broken_marker_ack_not_realigned_MODEL    := lb_messages
broken_marker_ack_not_realigned_SET      := PACKETS=2 MARKERS=2 MARKER_ACK_NOT_REALIGNED=true
broken_marker_ack_not_realigned_DEADLOCK := stuck
broken_marker_ack_not_realigned_EXPECT   := marker request with an empty crossing register

broken_egress_replaces_marker_MODEL    := lb_messages
broken_egress_replaces_marker_SET      := OUTPUTS=1 CORE_RESETS=0 EGRESS_RESETS=0 EGRESS_REPLACES_MARKER=true
broken_egress_replaces_marker_DEADLOCK := stuck
broken_egress_replaces_marker_EXPECT   := backlogged output holds its marker too long

broken_reached_by_equality_MODEL    := lb_messages
broken_reached_by_equality_SET      := OUTPUTS=1 CORE_RESETS=0 EGRESS_RESETS=0 MARKER_WORD_LIMIT=8 REACHED_BY_EQUALITY_ONLY=true
broken_reached_by_equality_DEADLOCK := stuck
broken_reached_by_equality_EXPECT   := deadlock

broken_reached_by_equality_live_MODEL  := lb_messages
broken_reached_by_equality_live_SET    := OUTPUTS=1 CORE_RESETS=0 EGRESS_RESETS=0 MARKER_WORD_LIMIT=8 REACHED_BY_EQUALITY_ONLY=true
broken_reached_by_equality_live_COVERS := no
broken_reached_by_equality_live_EXPECT := liveness property "queues, flushes and markers drain" violated

broken_marker_read_pointer_MODEL    := lb_messages
broken_marker_read_pointer_SET      := CORE_RESETS=0 EGRESS_RESETS=0 MARKER_USES_READ_POINTER=true
broken_marker_read_pointer_DEADLOCK := stuck
broken_marker_read_pointer_EXPECT   := packet below the watermark delivered after its marker

broken_messages_tag_wrap_MODEL    := lb_messages
broken_messages_tag_wrap_SET      := CORE_RESETS=0 EGRESS_RESETS=0 POINTER_RANGE=4 POINTER_START=2 AHEAD_LIMIT=1
broken_messages_tag_wrap_DEADLOCK := stuck
broken_messages_tag_wrap_EXPECT   := packet below the watermark delivered after its marker

broken_watermark_skips_lanes_MODEL    := lb_messages
broken_watermark_skips_lanes_SET      := CORE_RESETS=0 EGRESS_RESETS=0 WATERMARK_SKIPS_LANES=true
broken_watermark_skips_lanes_DEADLOCK := stuck
broken_watermark_skips_lanes_EXPECT   := invariant "watermark passes no unfinished packet" failed

broken_marker_overwrites_prefetch_MODEL    := lb_messages
broken_marker_overwrites_prefetch_SET      := CORE_RESETS=0 EGRESS_RESETS=0 MARKER_OVERWRITES_PREFETCH=true
broken_marker_overwrites_prefetch_DEADLOCK := stuck
broken_marker_overwrites_prefetch_EXPECT   := invariant "no packet lost once the queues drain" failed

broken_read_ahead_of_ingress_MODEL    := lb_messages
broken_read_ahead_of_ingress_SET      := PACKETS=2 MARKERS=0 CORE_RESETS=0 EGRESS_RESETS=0 READ_AHEAD_OF_INGRESS=true
broken_read_ahead_of_ingress_DEADLOCK := stuck
broken_read_ahead_of_ingress_EXPECT   := word read from the holding FIFO before it was written

broken_free_after_bank0_MODEL  := lb_pipeline
broken_free_after_bank0_SET    := MARKERS=0 CLOSES=0 FREE_AFTER_BANK0=true
broken_free_after_bank0_EXPECT := holding FIFO entry overwritten before it was read

broken_watermark_at_issue_MODEL  := lb_pipeline
broken_watermark_at_issue_SET    := PACKETS=3 MARKERS=1 CLOSES=0 WATERMARK_AT_ISSUE=true
broken_watermark_at_issue_EXPECT := invariant "watermark passes no unfinished packet" failed

broken_drop_not_latched_MODEL  := lb_pipeline
broken_drop_not_latched_SET    := PACKETS=3 MARKERS=0 DROP_NOT_LATCHED=true
broken_drop_not_latched_EXPECT := stale word delivered after its packet was closed

broken_ignore_other_lane_MODEL  := lb_pipeline
broken_ignore_other_lane_SET    := PACKETS=3 MARKERS=1 CLOSES=0 IGNORE_OTHER_LANE=true
broken_ignore_other_lane_EXPECT := two words written into one queue in a cycle

broken_pipeline_tag_wrap_MODEL  := lb_pipeline
broken_pipeline_tag_wrap_SET    := PACKETS=3 MARKERS=1 CLOSES=0 POINTER_RANGE=4 POINTER_START=1 AHEAD_LIMIT=1
broken_pipeline_tag_wrap_EXPECT := packet below the watermark delivered after its marker

broken_idle_lane_never_selects_MODEL  := lb_pipeline
broken_idle_lane_never_selects_SET    := PACKETS=3 MARKERS=0 IDLE_LANE_NEVER_SELECTS=true
broken_idle_lane_never_selects_COVERS := no
broken_idle_lane_never_selects_EXPECT := liveness property "pipeline and queues drain" violated

broken_written_ignored_MODEL  := lb_pipeline
broken_written_ignored_SET    := PACKETS=3 MARKERS=0 CLOSES=0 WRITTEN_IGNORED=true
broken_written_ignored_EXPECT := holding FIFO read before its beat was written

broken_take_misses_close_MODEL  := lb_pipeline
broken_take_misses_close_SET    := PACKETS=3 MARKERS=0 CLOSES=0 TAKE_MISSES_CLOSE=true
broken_take_misses_close_EXPECT := lane read past the end of its packet

broken_take_misses_last_close_MODEL  := lb_pipeline
broken_take_misses_last_close_SET    := PACKETS=3 MARKERS=0 CLOSES=0 TAKE_MISSES_LAST_CLOSE=true
broken_take_misses_last_close_EXPECT := lane read past the end of its packet

broken_late_close_missed_MODEL  := lb_pipeline
broken_late_close_missed_SET    := PACKETS=3 MARKERS=0 CLOSES=0 LATE_CLOSE_MISSED=true
broken_late_close_missed_EXPECT := lane read past the end of its packet

BROKEN := broken_write_side_adopts broken_read_before_flush broken_short_quiet \
          broken_request_before_stop broken_ack_before_settle broken_flush_ack_cleared \
          broken_flush_requested_kept broken_egress_down_ignored \
          broken_crossing_cleared broken_marker_ack_not_realigned \
          broken_egress_replaces_marker \
          broken_reached_by_equality broken_reached_by_equality_live \
          broken_marker_read_pointer broken_messages_tag_wrap \
          broken_watermark_skips_lanes broken_marker_overwrites_prefetch \
          broken_read_ahead_of_ingress \
          broken_free_after_bank0 broken_watermark_at_issue broken_drop_not_latched \
          broken_ignore_other_lane broken_pipeline_tag_wrap broken_idle_lane_never_selects \
          broken_written_ignored broken_take_misses_close broken_take_misses_last_close \
          broken_late_close_missed

# TARGETS
.PHONY: all checked broken summary clean FORCE

all: checked broken summary

checked: $(CHECKED:%=$(BUILD)/%.result)

broken: $(BROKEN:%=$(BUILD)/%.result)

summary:
	@printf '%-36s %-8s %12s %8s\n' run result states seconds
	@cat $(foreach run,$(CHECKED) $(BROKEN),$(BUILD)/$(run).result)

clean:
	rm -rf $(BUILD)

$(BUILD):
	mkdir -p $@

# GENERATE
# Settings are applied to a copy, and each one must be found in it afterwards.
$(BUILD)/%.m: $$($$*_MODEL).m Makefile | $(BUILD)
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	sed $(foreach setting,$($*_SET),-e 's/^  $(firstword $(subst =, ,$(setting))): [^;]*;/  $(firstword $(subst =, ,$(setting))): $(lastword $(subst =, ,$(setting)));/') $< > $@.tmp
	@for setting in $($*_SET); do \
	  grep -q "^  $${setting%%=*}: $${setting#*=};" $@.tmp || { echo "$*: setting $$setting not applied"; exit 1; }; \
	done
	$(if $(filter no,$($*_LIVENESS)),sed -i '/^liveness/$(comma)/;/d' $@.tmp)
	$(if $(filter no,$($*_COVERS)),sed -i '/^ *cover/$(comma)/;/d' $@.tmp)
	mv $@.tmp $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --colour off --threads $(if $(filter broken_%,$*),1,$(THREADS)) --pack-state off \
	  --deadlock-detection $(or $($*_DEADLOCK),off) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# RUN
# A run past LIMIT seconds fails, as does a broken variant that passes or stops on another error.
$(BUILD)/%.result: $(BUILD)/%.bin FORCE
	@echo "running $*"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* rules fired.*/\1/p' $(BUILD)/$*.log | tail -1); \
	if [ $$status -eq 124 ]; then \
	  outcome=timeout; \
	elif [ -z '$($*_EXPECT)' ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$*.log; then outcome=pass; else outcome=fail; fi; \
	elif [ $$status -ne 0 ] && grep -qF '$($*_EXPECT)' $(BUILD)/$*.log; then \
	  outcome=caught; \
	else \
	  outcome=missed; \
	fi; \
	printf '%-36s %-8s %12s %8s\n' $* $$outcome "$${states:-?}" $$seconds > $@.tmp; \
	cat $@.tmp; \
	if [ -n '$($*_EXPECT)' ]; then \
	  { grep -F '$($*_EXPECT)' $(BUILD)/$*.log | head -1; grep '^Rule ' $(BUILD)/$*.log; } > $(BUILD)/$*.trace; \
	fi; \
	case $$outcome in pass|caught) mv $@.tmp $@ ;; *) rm -f $@.tmp; exit 1 ;; esac

FORCE:
