# MURPHI MODELS

MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-mutants

MODEL_LOGS := $(MODEL_BUILD)/host_protocol.log $(MODEL_BUILD)/pipeline_a0.log $(MODEL_BUILD)/pipeline_b0.log \
              $(MODEL_BUILD)/pipeline_keep.log $(MODEL_BUILD)/pipeline_b0_keep.log $(MODEL_BUILD)/pipeline_b0_fill.log \
              $(MODEL_BUILD)/pipeline_reread.log $(MODEL_BUILD)/pipeline_poison.log

model: $(MODEL_LOGS)
	@grep -H -E "states, .* rules fired" $^

$(MODEL_BUILD)/host_protocol.m: model/host_protocol.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/pipeline_a0.m: model/pipeline.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# B0 carries the starvation cap of ECO1
$(MODEL_BUILD)/pipeline_b0.m: model/pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  ECO1: false; /  ECO1: true;  /' $< > $@
	grep -q "^  ECO1: true;" $@

# A0 at four lines, the least at which a miss parks for the tracker alone, so that the keep
# of a freed tracker entry is reached. The liveness proof would take about 15 minutes at this
# size, so this run checks safety and deadlock only.
$(MODEL_BUILD)/pipeline_keep.m: model/pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  LINES: 3; /  LINES: 4; /' -e '/^liveness "every request completes"/,$$d' $< > $@
	grep -q "^  LINES: 4;" $@
	! grep -q "^liveness" $@

# B0 at four lines, where the keep is taken at a park for the tracker alone and ECO1 turns
# back an allocating lookup of another port on a clean victim as well. Safety and deadlock only,
# as in pipeline_keep.
$(MODEL_BUILD)/pipeline_b0_keep.m: model/pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  ECO1: false; /  ECO1: true;  /' -e 's/^  LINES: 3; /  LINES: 4; /' \
	    -e '/^liveness "every request completes"/,$$d' $< > $@
	grep -q "^  ECO1: true;" $@
	grep -q "^  LINES: 4;" $@
	! grep -q "^liveness" $@

# B0 with one fill-table entry, so that a replay can park on a full fill table and take the
# keep for it. With two entries a full table holds both outstanding requests.
$(MODEL_BUILD)/pipeline_b0_fill.m: model/pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  ECO1: false; /  ECO1: true;  /' -e 's/^  FILLS: 2;$$/  FILLS: 1;/' $< > $@
	grep -q "^  ECO1: true;" $@
	grep -q "^  FILLS: 1;" $@
	grep -q "^liveness" $@

# A0 with one failing read per run, read again in the first copy and poisoned in the second.
# One failing read triples the state count, so these copies check safety and deadlock only.
$(MODEL_BUILD)/pipeline_reread.m: model/pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  FAILS: 0; /  FAILS: 1; /' -e '/^liveness "every request completes"/,$$d' $< > $@
	grep -q "^  FAILS: 1;" $@
	grep -q "^  REREADS: 1;" $@
	! grep -q "^liveness" $@

$(MODEL_BUILD)/pipeline_poison.m: model/pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  FAILS: 0; /  FAILS: 1; /' -e 's/^  REREADS: 1; /  REREADS: 0; /' \
	    -e '/^liveness "every request completes"/,$$d' $< > $@
	grep -q "^  FAILS: 1;" $@
	grep -q "^  REREADS: 0;" $@
	! grep -q "^liveness" $@

# A verifier exits non-zero on any error, an uncovered cover included.
$(MODEL_LOGS): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) $< --output $(MODEL_BUILD)/$*.c
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	/usr/bin/time -f "wall %e s, peak %M KB" -o $(MODEL_BUILD)/$*.time $(MODEL_BUILD)/$* > $@.tmp
	cat $(MODEL_BUILD)/$*.time >> $@.tmp
	mv $@.tmp $@

# MUTANTS
# Each edit must make its model fail with the message given. These are the
# counterexamples that the bench replays.

mutant_pipe_write_slot_model := pipeline
mutant_pipe_write_slot_edit := s/^    if grant = Empty \& !hold \& (!after_write | probe_open) then$$/    if grant = Empty \& !hold then/
mutant_pipe_write_slot_error := two accesses to one data macro

mutant_pipe_copy_hold_model := pipeline
mutant_pipe_copy_hold_edit := s/^  hold := beat_wait >= HOLD | copy_wait >= HOLD;/  hold := beat_wait >= HOLD;/
mutant_pipe_copy_hold_error := victim copy starves

mutant_pipe_eco1_order_model := pipeline
mutant_pipe_eco1_order_edit := s/^  ECO1: false; /  ECO1: true;  /; s/^    requested\[i\] := port_requests(i);/    requested[i] := exists s: slot_t do slots[i][s].busy \& slots[i][s].state = New endexists;/; s/^    found := false;/    found := false; if forced then for s: slot_t do if !found \& slots[grant_port][s].busy \& slots[grant_port][s].state = New then grant_slot := s; found := true; end; end; end;/
mutant_pipe_eco1_order_error := same-port access to one line out of order

mutant_pipe_copy_interlock_model := pipeline
mutant_pipe_copy_interlock_edit := s/^    beat_copy_wait := victim_uncopied(fills\[slice_fill\].way, beat_half);/    beat_copy_wait := false;/
mutant_pipe_copy_interlock_error := victim copy misses a write

mutant_pipe_tag_merge_model := pipeline
mutant_pipe_tag_merge_edit := s/^  tag_word := word;/  undefine tag_word;/
mutant_pipe_tag_merge_error := tag

mutant_pipe_wakeup_model := pipeline
mutant_pipe_wakeup_edit := /^      tracks\[t\].state := TrackFree;$$/{n;d;}
mutant_pipe_wakeup_error := parked slot has a reason to wait

mutant_pipe_probe_hit_model := pipeline
mutant_pipe_probe_hit_edit := s/^  if hit != WAYS \& a_reg.probe then/  if false then/
mutant_pipe_probe_hit_error := two accesses to one data macro

mutant_pipe_early_held_model := pipeline
mutant_pipe_early_held_edit := s/^  elsif early \& last_beat_held(f) then/  elsif false then/
mutant_pipe_early_held_error := line goes valid before its last beat is stored

mutant_pipe_early_fail_model := pipeline
mutant_pipe_early_fail_edit := s/^  FAILS: 0; /  FAILS: 1; /; s/^  if !final_result(f) then/  if false then/
mutant_pipe_early_fail_error := line poisoned before its last read

# Covers are dropped here, because an uncovered cover stops the verifier before the liveness proof.
mutant_pipe_keep_end_model := pipeline
mutant_pipe_keep_end_edit := s/^  ECO1: false; /  ECO1: true;  /; s/^  FILLS: 2;$$/  FILLS: 1;/; s/^  if kept \& keep_port != p \& (ECO1 | valid\[v\] \& dirty\[v\]) then$$/  if kept \& (ECO1 | valid[v] \& dirty[v]) then/; /^ *cover "/d
mutant_pipe_keep_end_error := liveness property .every request completes. violated

mutant_host_wb_park_model := host_protocol
mutant_host_wb_park_edit := s/^    if exists i: track_t do wbs\[i\].state != TrackFree \& wbs\[i\].line = l endexists then/    if false then/
mutant_host_wb_park_error := one owner per line

mutant_host_wb_error_model := host_protocol
mutant_host_wb_error_edit := s/^    integrity\[wbs\[t\].line\] := wbs\[t\].value;/    if resp = Okay then integrity[wbs[t].line] := wbs[t].value; end;/
mutant_host_wb_error_error := latest

mutant_host_reset_hold_model := host_protocol
mutant_host_reset_hold_edit := s/^  return forall f: fill_t do !stale_rd\[f\] endforall/  return true | forall f: fill_t do !stale_rd[f] endforall/
mutant_host_reset_hold_error := reused\|no fill outstanding\|no write-back outstanding

mutant_host_reset_burst_model := host_protocol
mutant_host_reset_burst_edit := s/^    if buf_busy \& buf_aw_sent then/    if false then/
mutant_host_reset_burst_error := deadlock

MUTANTS := pipe_write_slot pipe_copy_hold pipe_copy_interlock pipe_eco1_order pipe_tag_merge pipe_wakeup \
           pipe_probe_hit pipe_early_held pipe_early_fail pipe_keep_end host_wb_park host_wb_error host_reset_hold host_reset_burst

MUTANT_LOGS := $(foreach m,$(MUTANTS),$(MODEL_BUILD)/mutant_$(m).log)

model-mutants: $(MUTANT_LOGS)

# The edit must change the model, and the verifier must then fail for the stated reason.
$(MUTANT_LOGS): $(MODEL_BUILD)/mutant_%.log: model/host_protocol.m model/pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e '$(mutant_$*_edit)' model/$(mutant_$*_model).m > $(MODEL_BUILD)/mutant_$*.m
	! cmp -s model/$(mutant_$*_model).m $(MODEL_BUILD)/mutant_$*.m
	rumur --threads $(MODEL_THREADS) $(MODEL_BUILD)/mutant_$*.m --output $(MODEL_BUILD)/mutant_$*.c
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/mutant_$* $(MODEL_BUILD)/mutant_$*.c -lpthread
	! $(MODEL_BUILD)/mutant_$* > $@.tmp
	grep -q "$(mutant_$*_error)" $@.tmp
	mv $@.tmp $@
	@echo "mutant $* fails: $$(grep -m1 -A2 'error trace for the error' $@ | tail -1 | sed 's/^[[:space:]]*//')$$(grep -m1 -o 'liveness property .* violated' $@)"
