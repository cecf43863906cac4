MODEL_BUILD := ../build/models
CASES := ../tests/cases/host
THREADS := 3
TIME_LIMIT := 300

MODELS := command_protocol bank_activation beam_switching

# model:name:constant:correct:broken:scope
MUTANTS := \
	command_protocol:sequence_only:KeyBySession:true:false:port \
	command_protocol:toggle_activation:NamedActivation:true:false:port \
	command_protocol:no_hold_off:HoldOffAfterReset:true:false:port \
	command_protocol:restart_without_wait:WaitAfterRestart:true:false:host \
	command_protocol:long_lifetime:MessageLifetime:2:3:port \
	bank_activation:one_sided_reset:UnitReset:true:false:port \
	bank_activation:handshake_on_domain_reset:HandshakeOnFreeClock:true:false:port \
	bank_activation:short_reset:ResetHeldForHandshake:true:false:port \
	bank_activation:pending_survives_reset:ResetDropsPending:true:false:port \
	bank_activation:early_answer:AnswerAfterEffect:true:false:port \
	bank_activation:no_refusal:RefuseActiveBank:true:false:port \
	beam_switching:stale_on_first_entry:StaleCheckEveryEntry:true:false:port \
	beam_switching:held_change_dropped_by_later_entry:LaterEntryKeepsHeldChange:true:false:port \
	beam_switching:late_apply:CompareAhead:1:0:port \
	beam_switching:early_apply:CompareAhead:1:2:port \
	beam_switching:short_lead:Lead:2:1:port \
	beam_switching:stale_epoch_accepted:RefuseStaleEpoch:true:false:port \
	beam_switching:skip_before_stale:StaleBeforeSkip:true:false:port \
	beam_switching:count_per_command:CountPerEntry:true:false:port \
	beam_switching:named_bank_written:RefuseNamedBank:true:false:port \
	beam_switching:slot_bank_written:SlotNamesBank:true:false:port \
	beam_switching:activation_on_entry:HoldActivationOnEntry:true:false:port \
	beam_switching:activation_lost_on_entry:KeepActivationOnEntry:true:false:port \
	beam_switching:pointing_lost_on_entry:HoldPointingOnEntry:true:false:port \
	beam_switching:activation_survives_port_reset:ResetWithdrawsActivation:true:false:port \
	beam_switching:no_sync_after_reset:SyncAfterArrayReset:true:false:port

# one verifier at a time keeps the run to THREADS cores
.NOTPARALLEL:
.PHONY: all check-mutants cases mutants clean
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%

all: $(MODELS:%=run-%)

$(MODEL_BUILD) $(MODEL_BUILD)/cases:
	mkdir -p $@

$(MODEL_BUILD)/%.c: %.m | $(MODEL_BUILD)
	rumur --threads $(THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

run-%: $(MODEL_BUILD)/%
	@start=$$(date +%s.%N); \
	timeout $(TIME_LIMIT) $< > $<.log 2>&1; status=$$?; \
	end=$$(date +%s.%N); \
	wall=$$(awk "BEGIN { printf \"%.1f\", $$end - $$start }"); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* rules fired.*/\1/p' $<.log); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $<.log && [ -n "$$states" ]; then \
	  echo "$*: pass, $$states states, $$wall s wall"; \
	else \
	  grep -A2 -E 'error trace for the error|liveness property .* violated' $<.log; \
	  echo "$*: FAIL (exit $$status), $${states:-no} states, $$wall s wall, log in $<.log"; \
	  exit 1; \
	fi

mutants: | $(MODEL_BUILD)/cases
	@rm -f $(MODEL_BUILD)/cases/*.txt; \
	status=0; \
	for mutant in $(MUTANTS); do \
	  ./mutant.sh $(MODEL_BUILD) $$(echo $$mutant | tr : ' ') || status=1; \
	done; \
	exit $$status

check-mutants: mutants
	@diff -r $(MODEL_BUILD)/cases $(CASES) \
	  || { echo "test cases in $(CASES) differ from the counterexamples, run make -C models cases"; exit 1; }
	@echo "every mutant caught, test cases current"

cases: mutants
	mkdir -p $(CASES)
	rm -f $(CASES)/*.txt
	cp $(MODEL_BUILD)/cases/*.txt $(CASES)/

clean:
	rm -rf $(MODEL_BUILD)
