MODEL_DIR := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_NAMES := queue read_pipeline
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

# first-version rules, replayed by make model-replay; each must fail.
# an item may change sizes too, as CONSTANT=value after a second colon
MODEL_REPLAYS := \
  queue:FULL_COUNTS_BUILDER \
  queue:CANCEL_ON_DISABLE \
  queue:RELEASE_NEEDS_LIST_FLAG \
  queue:IOP_TAKES_CQE_WHILE_OFFERING \
  queue:PENDING_CLEARED_BY_READ \
  read_pipeline:HAZARD_CHECK \
  read_pipeline:DISCARD_DROPPED_LANDINGS \
  read_pipeline:DECODER_STOPS_ON_HOLD \
  read_pipeline:ARRIVAL_NEEDS_FREE_ENTRY:DEPTH=2

.PHONY: model model-replay model-tool
.PRECIOUS: $(MODEL_DIR)/%.c

model-tool:
	@command -v rumur >/dev/null || (apt-get install -y rumur >/dev/null 2>&1 || (apt-get update >/dev/null 2>&1 && apt-get install -y rumur >/dev/null 2>&1)) || true
	@command -v rumur >/dev/null || { echo "model: rumur is not installed and could not be installed (apt package rumur)"; exit 1; }

$(MODEL_DIR)/%.c: model/protocol/%.m | model-tool
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.bin)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name.bin > $(MODEL_DIR)/$$name.log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states,' $(MODEL_DIR)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, over $(MODEL_TIMEOUT) s"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name: FAIL ($$seconds s), see $(MODEL_DIR)/$$name.log"; \
	    grep -m1 -E 'failed|deadlock|rror:' $(MODEL_DIR)/$$name.log; status=1; \
	  else \
	    echo "model $$name: pass, $$states ($$seconds s wall, $(MODEL_THREADS) threads)"; \
	  fi; \
	done; \
	exit $$status

# rebuild each model with one rule switched back to its first version and
# require that the checks catch it
model-replay: | model-tool
	@mkdir -p $(MODEL_DIR)/replay
	@status=0; \
	for item in $(MODEL_REPLAYS); do \
	  name=$${item%%:*}; rule=$${item#*:}; size=; \
	  case $$rule in *:*) size=$${rule#*:}; rule=$${rule%%:*};; esac; \
	  base=$(MODEL_DIR)/replay/$$name-$$rule; \
	  expr="s/^\(  $$rule:\) true;/\1 false;/"; \
	  if [ -n "$$size" ]; then expr="$$expr; s/^\(  $${size%%=*}:\) [0-9]*;/\1 $${size#*=};/"; fi; \
	  sed "$$expr" model/protocol/$$name.m > $$base.m; \
	  if cmp -s $$base.m model/protocol/$$name.m; then \
	    echo "replay $$name $$rule: FAIL, switch not found"; status=1; continue; \
	  fi; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $$base.c $$base.m >/dev/null && \
	  cc $(MODEL_CFLAGS) -o $$base.bin $$base.c -lpthread || { status=1; continue; }; \
	  timeout $(MODEL_TIMEOUT) $$base.bin > $$base.log 2>&1; \
	  if grep -q -E 'Assertion failed|deadlock' $$base.log; then \
	    echo "replay $$name $$rule: caught, $$(grep -m1 -E 'failed|deadlock' $$base.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "replay $$name $$rule: FAIL, not caught"; status=1; \
	  fi; \
	done; \
	exit $$status
