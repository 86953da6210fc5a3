# ============================================================================
# Makefile : build and run the Murphi models
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD    ?= ../build/model
THREADS  ?= 4
TIMEOUT  ?= 300
SETTINGS ?=

RUMUR    := rumur
CC       := gcc
CFLAGS   := -std=c11 -O2 -mcx16

# ============================================================================
# Runs
# ============================================================================

# Each run checks a copy of one model with some constants changed. SETTINGS
# on the command line (NAME=VALUE ...) changes them in every run. The extra
# runs take longer than the five minutes allowed to a model run, and the
# pipeline run gets twenty, since its spill queue took it to 7.0 million
# states and 921 seconds at four threads (run model-3).
RUNS     := request_grant scheduler_pipeline
EXTRA    := scheduler_pipeline_flow1 scheduler_pipeline_flow2 scheduler_pipeline_margin1 \
            scheduler_pipeline_starve

request_grant.model                 := request_grant
scheduler_pipeline.model            := scheduler_pipeline
scheduler_pipeline.timeout          := 1200
scheduler_pipeline_flow1.model      := scheduler_pipeline
scheduler_pipeline_flow1.settings   := WATCHED_FLOW=1 WAIT_LIMIT=20
scheduler_pipeline_flow1.timeout    := 900
scheduler_pipeline_flow2.model      := scheduler_pipeline
scheduler_pipeline_flow2.settings   := WATCHED_FLOW=2 WAIT_LIMIT=20
scheduler_pipeline_flow2.timeout    := 900
scheduler_pipeline_margin1.model    := scheduler_pipeline
scheduler_pipeline_margin1.settings := THROTTLE_MARGIN=1 STALL_LIMIT=30 WAIT_LIMIT=30
scheduler_pipeline_margin1.timeout  := 1800
scheduler_pipeline_starve.model     := scheduler_pipeline
scheduler_pipeline_starve.settings  := REFILL_DEPTH=1 THROTTLE_MARGIN=1 STALL_LIMIT=40 WAIT_LIMIT=40
scheduler_pipeline_starve.timeout   := 1800

# ============================================================================
# Mutants
# ============================================================================

# Each mutant replaces one piece of text (\n for a line break) and must be
# stopped by the named check. The live variant of receiver_keeps_credits turns
# rumur's deadlock check off so that the liveness property has to stop it.
MUTANTS := grant_any_slot quiet_time_short receiver_keeps_credits \
           receiver_keeps_credits_live receiver_ignores_held free_not_applied \
           order_reversed payload_queue_lost request_lost \
           no_flow_mask no_slot_mask no_cap_mask no_throttle_mask \
           no_post_count no_cancel_waiting no_drop_at_write no_drop_at_read \
           no_cancel_post post_at_two post_while_pending post_on_row_flag refill_clears_h \
           spill_reads_empty source_priority refill_starved post_twice \
           free_bit_lost flag_from_own_field overflow_not_counted \
           discard_below_full single_overflow_at_top

grant_any_slot.model                := request_grant
grant_any_slot.from                 := rob_ready & count[s][q] > 0 & slot_free[x]
grant_any_slot.to                   := rob_ready & count[s][q] > 0
grant_any_slot.expect               := slot granted while it has an owner

quiet_time_short.model              := request_grant
quiet_time_short.from               := !grants[e][x].present & !fabric[e][x].present
quiet_time_short.to                 := !grants[e][x].present
quiet_time_short.expect             := cell written into a slot not reserved for it

receiver_keeps_credits.model        := request_grant
receiver_keeps_credits.from         := receiver.ready := false;\n  for q : queue_t do\n    receiver.returned[q] := 0;\n  end;
receiver_keeps_credits.to           := receiver.ready := false;
receiver_keeps_credits.expect       := deadlock

receiver_keeps_credits_live.model   := request_grant
receiver_keeps_credits_live.flags   := --deadlock-detection off
receiver_keeps_credits_live.from    := receiver.ready := false;\n  for q : queue_t do\n    receiver.returned[q] := 0;\n  end;
receiver_keeps_credits_live.to      := receiver.ready := false;
receiver_keeps_credits_live.expect  := liveness property "traffic drains" violated

receiver_ignores_held.model         := request_grant
receiver_ignores_held.from          := receiver.ready & receiver.held[q] + receiver.returned[q] < PLACES
receiver_ignores_held.to            := receiver.ready & receiver.returned[q] < PLACES
receiver_ignores_held.expect        := egress cell finds no free place

free_not_applied.model              := request_grant
free_not_applied.from               := "free of a slot that is not reserved";\n    slot_free[x] := true;
free_not_applied.to                 := "free of a slot that is not reserved";
free_not_applied.expect             := slot free exactly when idle

order_reversed.model                := request_grant
order_reversed.from                 := order[q].entry[order[q].length] := x;
order_reversed.to                   := order[q].entry[order[q].length] := x;\n    if order[q].length = 1 then\n      order[q].entry[1] := order[q].entry[0];\n      order[q].entry[0] := x;\n    end;
order_reversed.expect               := cell left out of grant order

payload_queue_lost.model            := request_grant
payload_queue_lost.from             := slots[x].payload_queue := cell.queue;
payload_queue_lost.to               := slots[x].payload_queue := 0;
payload_queue_lost.expect           := cell left on another queue

request_lost.model                  := request_grant
request_lost.from                   := count[s][q] := count[s][q] + 1;
request_lost.to                     := count[s][q] := 1;
request_lost.expect                 := requests conserved

no_flow_mask.model                  := scheduler_pipeline
no_flow_mask.from                   := & !(take & take_flow = f)
no_flow_mask.to                     :=
no_flow_mask.expect                 := grant to a flow with L = 0

no_slot_mask.model                  := scheduler_pipeline
no_slot_mask.from                   := & !(take & free_slots = 1)
no_slot_mask.to                     :=
no_slot_mask.expect                 := G2 finds no free slot

no_cap_mask.model                   := scheduler_pipeline
no_cap_mask.from                    := & !(take & flow_queue(take_flow) = q & slot_count[q] + 1 >= SLOT_CAP)
no_cap_mask.to                      :=
no_cap_mask.expect                  := queue above its slot cap

no_throttle_mask.model              := scheduler_pipeline
no_throttle_mask.from               := & !(take & flow_source(take_flow) = source & throttle[source] + 1 >= THROTTLE)
no_throttle_mask.to                 :=
no_throttle_mask.expect             := source above its throttle

no_post_count.model                 := scheduler_pipeline
no_post_count.from                  := refill_queue.length + (post ? 1 : 0) < REFILL_DEPTH
no_post_count.to                    := refill_queue.length < REFILL_DEPTH
no_post_count.settings              := REFILL_DEPTH=1
no_post_count.expect                := posted refill finds the queue full

no_cancel_waiting.model             := scheduler_pipeline
no_cancel_waiting.from              := & !(cancel & refill_queue.entry[i] = request)
no_cancel_waiting.to                :=
no_cancel_waiting.expect            := refill raises L above 3
no_cancel_waiting.settings          := REFILL_DEPTH=3
no_cancel_waiting.timeout           := 1800

no_drop_at_write.model              := scheduler_pipeline
no_drop_at_write.from               := write_stage.drop := true;
no_drop_at_write.to                 :=
no_drop_at_write.expect             := refill raises L above 3

no_drop_at_read.model               := scheduler_pipeline
no_drop_at_read.from                := issue.drop := cancel & request = issue.flow;
no_drop_at_read.to                  := issue.drop := false;
no_drop_at_read.expect              := refill raises L above 3

no_cancel_post.model                := scheduler_pipeline
no_cancel_post.from                 := post := false;\n          cover
no_cancel_post.to                   := cover
no_cancel_post.expect               := refill raises L above 3

post_at_two.model                   := scheduler_pipeline
post_at_two.from                    := (local[take_flow] = 1 | (local[take_flow] = 2 & early))
post_at_two.to                      := (local[take_flow] = 1 | (local[take_flow] = 3 & early))
post_at_two.expect                  := refill raises L above 3

post_while_pending.model            := scheduler_pipeline
post_while_pending.from             := & !refill_pending(take_flow);
post_while_pending.to               := ;
post_while_pending.expect           := refill reads a row with H low

post_on_row_flag.model              := scheduler_pipeline
post_on_row_flag.from               := field(take_flow) > 0 | spill_writing(take_flow)
post_on_row_flag.to                 := high[flow_row(take_flow)]
post_on_row_flag.expect             := refill reads a row with H low

refill_clears_h.model               := scheduler_pipeline
refill_clears_h.from                := high[write_row] := row_nonzero(write_row);\n            cover "refill clears
refill_clears_h.to                  := high[write_row] := false;\n            cover "refill clears
refill_clears_h.expect              := count equals ungranted requests

spill_reads_empty.model             := scheduler_pipeline
spill_reads_empty.from              := if high[flow_row(head.flow)] then
spill_reads_empty.to                := if true then
spill_reads_empty.expect            := read of undefined value

source_priority.model               := scheduler_pipeline
source_priority.from                := source_next[pick_queue] := (pick_source + 1) % SOURCES;
source_priority.to                  := source_next[pick_queue] := 1;
source_priority.expect              := watched flow passed over while it could be granted

refill_starved.model                := scheduler_pipeline
refill_starved.from                 := elsif refill_queue.length > 0 then
refill_starved.to                   := elsif request = FLOWS & refill_queue.length > 0 then
refill_starved.expect               := could be granted

post_twice.model                    := scheduler_pipeline
post_twice.from                     := next_queue.entry[next_queue.length] := take_flow;\n      next_queue.length := next_queue.length + 1;
post_twice.to                       := next_queue.entry[next_queue.length] := take_flow;\n      next_queue.length := next_queue.length + 1;\n      if next_queue.length < REFILL_DEPTH then\n        next_queue.entry[next_queue.length] := take_flow;\n        next_queue.length := next_queue.length + 1;\n      end;
post_twice.expect                   := refill queue holds one entry per flow

free_bit_lost.model                 := scheduler_pipeline
free_bit_lost.from                  := slot_free[freed] := true;
free_bit_lost.to                    :=
free_bit_lost.expect                := slot bits match the slices

flag_from_own_field.model           := scheduler_pipeline
flag_from_own_field.from            := high[write_row] := row_nonzero(write_row);\n            cover "refill clears
flag_from_own_field.to              := high[write_row] := macro[write_flow] > 0;\n            cover "refill clears
flag_from_own_field.expect          := count equals ungranted requests

overflow_not_counted.model          := scheduler_pipeline
overflow_not_counted.from           := requests[head.flow] := requests[head.flow] - overflows;
overflow_not_counted.to             :=
overflow_not_counted.expect         := count equals ungranted requests

discard_below_full.model            := scheduler_pipeline
discard_below_full.from             := if data <= M_TOP - 3 then
discard_below_full.to               := if data < M_TOP - 3 then
discard_below_full.expect           := request discarded below the full count

single_overflow_at_top.model        := scheduler_pipeline
single_overflow_at_top.from         := return 2;\nend;
single_overflow_at_top.to           := return 1;\nend;
single_overflow_at_top.expect       := M never wraps

# ============================================================================
# Checking
# ============================================================================

# NAME=VALUE pairs in SETTINGS replace the values of constants
set_constants = for my $$setting (split " ", $$ENV{SETTINGS}) { my ($$name, $$value) = split /=/, $$setting; s/^(\s+\Q$$name\E\s*:\s*)[^;]*;/$${1}$$value;/m or die "constant $$name not found\n" }

# FROM must occur exactly once
mutate = my ($$from, $$to) = ($$ENV{FROM}, $$ENV{TO}); s/\\n/\n/g for $$from, $$to; my $$found = () = /\Q$$from\E/g; die "mutation found $$found times\n" unless $$found == 1; s/\Q$$from\E/$$to/

# Build and run $$name.m, and write one line: name, verdict, states, seconds
# and the first error. A time-out, a crash or a log without a summary is never
# a pass.
define check
out=$(BUILD)/$$name; \
$(RUMUR) --threads $(or $($*.threads),$(THREADS)) $($*.flags) --output $$out.c $$out.m > $$out.rumur.log 2>&1 \
  || { echo "$$name BROKEN - - rumur failed" > $$out.result; exit 0; }; \
$(CC) $(CFLAGS) -o $$out $$out.c -lpthread > $$out.cc.log 2>&1 \
  || { echo "$$name BROKEN - - compile failed" > $$out.result; exit 0; }; \
start=$$(date +%s); \
timeout $(or $($*.timeout),$(TIMEOUT)) $$out > $$out.log 2>&1; status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, [0-9]* rules fired.*/\1/p' $$out.log); \
error=$$(awk '/error trace for the error:/ { trace = 1; next } (trace && NF) || / not hit$$| violated:$$/ { sub(/^[ \t]+/, ""); print; exit }' $$out.log); \
if [ $$status -eq 0 ] && grep -aq 'No error found' $$out.log && [ "$${states:-0}" -gt 1 ]; then verdict=PASS; \
elif [ $$status -eq 124 ]; then verdict=TIMEOUT; \
elif [ -n "$$error" ]; then verdict=FAIL; \
else verdict=BROKEN; error="exit status $$status"; fi; \
echo "$$name $$verdict $${states:--} $$seconds $$error" > $$out.result
endef

define summary
printf '%-28s %-9s %10s %8s  %s\n' Run Verdict States Seconds 'First error'; \
for file in $^; do \
  read name verdict states seconds error < $$file; \
  printf '%-28s %-9s %10s %8s  %s\n' "$$name" "$$verdict" "$$states" "$$seconds" "$$error"; \
done
endef

# ============================================================================
# Targets
# ============================================================================

.PHONY: all extra mutants clean FORCE
.NOTPARALLEL:

all: $(RUNS:%=$(BUILD)/%.result)
	@$(summary); ! grep -L ' PASS ' $^ | grep -q .

extra: $(EXTRA:%=$(BUILD)/%.result)
	@$(summary); ! grep -L ' PASS ' $^ | grep -q .

mutants: $(MUTANTS:%=$(BUILD)/mutant_%.result)
	@$(summary); ! grep -L ' KILLED ' $^ | grep -q .

$(BUILD):
	mkdir -p $@

$(BUILD)/mutant_%.result: FORCE | $(BUILD)
	@echo "mutant $*"; \
	name=mutant_$*; \
	FROM='$($*.from)' TO='$($*.to)' perl -0777 -pe '$(mutate)' < $($*.model).m \
	  | SETTINGS='$($*.settings)' perl -0777 -pe '$(set_constants)' > $(BUILD)/$$name.m \
	  || { echo "$$name BROKEN - - mutation does not apply" > $@; exit 0; }; \
	$(check); \
	read name verdict states seconds error < $@; \
	case "$$verdict:$$error" in \
	  FAIL:*'$($*.expect)'*) verdict=KILLED ;; \
	  FAIL:*) verdict=OTHER ;; \
	  PASS:*) verdict=SURVIVED ;; \
	esac; \
	echo "$$name $$verdict $$states $$seconds $$error" > $@

$(BUILD)/%.result: FORCE | $(BUILD)
	@echo "run $*"; \
	name=$*; \
	SETTINGS='$($*.settings) $(SETTINGS)' perl -0777 -pe '$(set_constants)' < $($*.model).m > $(BUILD)/$$name.m \
	  || { echo "$$name BROKEN - - constant not found" > $@; exit 0; }; \
	$(check)

FORCE:

clean:
	rm -f $(foreach run,$(RUNS) $(EXTRA) $(MUTANTS:%=mutant_%),$(addprefix $(BUILD)/$(run),.m .c .log .rumur.log .cc.log .result) $(BUILD)/$(run))
