# ---------------------------------------------------------------------------
# model.mk : Murphi checks of the tile lock protocol
# ---------------------------------------------------------------------------

MODEL_DIR     := model/murphi
MODEL_BUILD   := $(BUILD)/model
RUMUR         := rumur
RUMUR_FLAGS   := --deadlock-detection stuttering --colour off --counterexample-trace diff
MODEL_CC      := gcc
MODEL_CFLAGS  := -O2 -mcx16

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# A run is a model with some constants rewritten (NAME=VALUE).

MODEL_RUNS    := lock_protocol prefetch_pipeline prefetch_pipeline_two_quadrants

lock_protocol.SOURCE                   := lock_protocol
lock_protocol.SET                      :=
prefetch_pipeline.SOURCE               := prefetch_pipeline
prefetch_pipeline.SET                  :=
prefetch_pipeline_two_quadrants.SOURCE := prefetch_pipeline
prefetch_pipeline_two_quadrants.SET    := QuadrantCount=2 IndexCount=2 TileCount=3 GroupCount=3 Depth=2

# Each fault run must stop on the error named in EXPECT. Faults run on one
# thread, so that the breadth-first search reports the same shortest trace
# every time.

MODEL_FAULTS  := lock_protocol_keeps_locks lock_protocol_lanes_ahead \
                 prefetch_pipeline_no_bypass prefetch_pipeline_tags_only_sweep \
                 prefetch_pipeline_tags_only_sweep_no_abort

lock_protocol_keeps_locks.SOURCE           := lock_protocol
lock_protocol_keeps_locks.SET              := Fault=1
lock_protocol_keeps_locks.EXPECT           := a locked slot holds a tile
lock_protocol_lanes_ahead.SOURCE           := lock_protocol
lock_protocol_lanes_ahead.SET              := Fault=2
lock_protocol_lanes_ahead.EXPECT           := release of an unlocked slot
prefetch_pipeline_no_bypass.SOURCE         := prefetch_pipeline
prefetch_pipeline_no_bypass.SET            := Fault=1
prefetch_pipeline_no_bypass.EXPECT         := stall on a slot locked by the same tile
prefetch_pipeline_tags_only_sweep.SOURCE   := prefetch_pipeline
prefetch_pipeline_tags_only_sweep.SET      := Fault=2
prefetch_pipeline_tags_only_sweep.EXPECT   := deadlock
prefetch_pipeline_tags_only_sweep_no_abort.SOURCE := prefetch_pipeline
prefetch_pipeline_tags_only_sweep_no_abort.SET    := Fault=2 AbortPasses=0
prefetch_pipeline_tags_only_sweep_no_abort.EXPECT := lanes read samples of an older frame

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

$(MODEL_BUILD):
	mkdir -p $@

# Every rewrite is checked, because a constant that sed missed would check
# the wrong model without any error.

define model_source
$(MODEL_BUILD)/$(1).m: $(MODEL_DIR)/$($(1).SOURCE).m $(lastword $(MAKEFILE_LIST)) | $(MODEL_BUILD)
	sed -e '' $(foreach set,$($(1).SET),-e 's/^\(  $(firstword $(subst =, ,$(set))) *:\) [0-9]*;/\1 $(lastword $(subst =, ,$(set)));/') $$< > $$@.tmp
	$(foreach set,$($(1).SET),grep -Eq '^  $(firstword $(subst =, ,$(set))) *: $(lastword $(subst =, ,$(set)));' $$@.tmp &&) mv $$@.tmp $$@
endef

$(foreach run,$(MODEL_RUNS) $(MODEL_FAULTS),$(eval $(call model_source,$(run))))

.PRECIOUS: $(MODEL_BUILD)/%.c

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --threads $(if $(filter $*,$(MODEL_FAULTS)),1,$(THREADS)) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

.PHONY: model model-faults model-rumur
.NOTPARALLEL: model model-faults

model-rumur:
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }

model: model-rumur $(MODEL_RUNS:%=$(MODEL_BUILD)/%.verifier)
	@for run in $(MODEL_RUNS); do \
	  log=$(MODEL_BUILD)/$$run.log; \
	  $(MODEL_BUILD)/$$run.verifier > $$log 2>&1; \
	  status=$$?; \
	  echo "model $$run: $$(grep -E 'states, .* rules fired' $$log | sed 's/^[[:space:]]*//')"; \
	  if [ $$status -ne 0 ]; then \
	    grep -E 'failed|deadlock' $$log; \
	    echo "model $$run: FAILED, trace in $$log"; \
	    exit 1; \
	  fi; \
	done

model-faults: model-rumur $(MODEL_FAULTS:%=$(MODEL_BUILD)/%.verifier)
	@$(foreach run,$(MODEL_FAULTS), \
	  log=$(MODEL_BUILD)/$(run).log; \
	  if $(MODEL_BUILD)/$(run).verifier > $$log 2>&1; then \
	    echo "model-faults $(run): no error reported"; \
	    exit 1; \
	  fi; \
	  if ! grep -qF '$($(run).EXPECT)' $$log; then \
	    grep -E 'failed|deadlock' $$log; \
	    echo "model-faults $(run): expected \"$($(run).EXPECT)\""; \
	    exit 1; \
	  fi; \
	  echo "model-faults $(run): caught \"$($(run).EXPECT)\" after $$(grep -c ' fired\.$$' $$log) steps";)
