# ----------------------------------------------------------------------
# model.mk                  Murphi model checks with rumur
# ----------------------------------------------------------------------

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_CC      := cc -O2 -mcx16 -pthread
MODEL_RUMUR   := rumur --threads 4 --pack-state off
MODEL_TIMEOUT := 600

model_deadlock_ordering := stuck
model_deadlock_pipeline := off

.PHONY: model model-faults

$(MODEL_BUILD):
	mkdir -p $@

# ======================================================================
# Model runs
# ======================================================================

# $(1) run name, $(2) model, $(3) switch to set or empty, $(4) its value
define model_source
$(MODEL_BUILD)/$(1).m: $(MODEL_DIR)/$(2).m | $(MODEL_BUILD)
	sed '$(if $(3),s/^\(const $(3) *:\).*;/\1 $(4);/)' $$< > $$@
	$(if $(3),grep -q '^const $(3) *: $(4);' $$@)

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	$(MODEL_RUMUR) --deadlock-detection $(model_deadlock_$(2)) --output $$@.c $$<
	$(MODEL_CC) -o $$@ $$@.c
endef

# A passing run must end with no error found.
define model_pass
$(call model_source,$(1),$(2),$(3),$(4))

$(MODEL_BUILD)/$(1).log: $(MODEL_BUILD)/$(1)
	timeout $(MODEL_TIMEOUT) $$< > $$@.run 2>&1
	grep -q 'No error found' $$@.run
	mv $$@.run $$@

model: $(MODEL_BUILD)/$(1).log
endef

# A fault run must stop with its own counterexample.
define model_fault
$(call model_source,$(1),$(2),$(3),$(4))

$(MODEL_BUILD)/$(1).log: $(MODEL_BUILD)/$(1)
	! timeout $(MODEL_TIMEOUT) $$< > $$@.run 2>&1
	grep -q '$(5)' $$@.run
	mv $$@.run $$@

model-faults: $(MODEL_BUILD)/$(1).log
endef

# ======================================================================
# Fixed models
# ======================================================================

$(eval $(call model_pass,ordering,ordering))
$(eval $(call model_pass,pipeline,pipeline))
$(eval $(call model_pass,pipeline-settled,pipeline,HIT_UPDATE,HIT_SETTLED_LATER))

model:
	@for run in ordering pipeline pipeline-settled; do \
	  printf '%-28s %s\n' "$$run" \
	    "$$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$$run.log | tr -s ' \t' ' ')"; \
	done

# ======================================================================
# Faults
# ======================================================================

MODEL_FAULTS := ordering-write-without-data \
                ordering-copy-read-back \
                ordering-refresh-held-off \
                pipeline-hit-bit-stale \
                pipeline-precharge-half-line \
                pipeline-autopre-first-burst \
                pipeline-refresh-held-off \
                pipeline-turnaround-starved

$(eval $(call model_fault,ordering-write-without-data,ordering,WRITE_DATA_GATE,false,deadlock))
$(eval $(call model_fault,ordering-copy-read-back,ordering,SAME_LINE_DATA_GATE,false,deadlock))
$(eval $(call model_fault,ordering-refresh-held-off,ordering,URGENT_AS_MISS,false,refresh owed within its limit))
$(eval $(call model_fault,pipeline-hit-bit-stale,pipeline,HIT_UPDATE,HIT_FROM_REGISTERED,accepted request never completes))
$(eval $(call model_fault,pipeline-precharge-half-line,pipeline,PROTECT_QUEUED,false,precharge with a line half issued))
$(eval $(call model_fault,pipeline-autopre-first-burst,pipeline,AUTOPRE_SECOND_BURST,false,half-issued line keeps its row open))
$(eval $(call model_fault,pipeline-refresh-held-off,pipeline,URGENT_AS_MISS,false,urgent refresh never issued))
$(eval $(call model_fault,pipeline-turnaround-starved,pipeline,TURN_HOLD,false,turnaround candidate passed))

# Undefined fields are left out of the printed traces.
model-faults:
	@for run in $(MODEL_FAULTS); do \
	  echo "==== $$run"; \
	  sed -n '/error trace for/,/End of the error trace/p' $(MODEL_BUILD)/$$run.log \
	    | grep -v ':Undefined$$' | grep -v '^[[:space:]]*$$'; \
	done
