MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := build/model
MODEL_NAMES := $(basename $(notdir $(wildcard $(MODEL_SOURCE)/*.m)))
MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
MODEL_SECONDS := 300

.PHONY: model
.SECONDARY: $(MODEL_VERIFIERS:=.c)

# verifiers run one after another, so no more than four threads are busy
model: $(MODEL_VERIFIERS)
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model $$name"; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: not finished within $(MODEL_SECONDS) s"; \
	    exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    sed -n '/error trace for/,$$p' $$log | head -n 400; \
	    tail -n 20 $$log; \
	    echo "model $$name: failed, see $$log"; \
	    exit 1; \
	  fi; \
	  grep -E 'cover|states,' $$log; \
	done

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | $(MODEL_BUILD)
	rumur --threads 4 --pack-state off --output $@ $<

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
