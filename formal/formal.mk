# Murphi models of the slot and job protocol, run outside CI

MODEL_BUILD := build/rtl_ctl/formal
MODEL_THREADS ?= 4
MODELS := rcd_jobs rcd_pipeline

# The message model stops when its traffic is used up, so a state with no
# step left is a deadlock there. The pipeline model always has a next cycle
# and states its progress as a liveness property instead.
DEADLOCK_rcd_jobs := stuck
DEADLOCK_rcd_pipeline := off

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(MODELS))
	@for name in $(MODELS); do \
	  echo "== $$name"; \
	  timeout 300 $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "cover|liveness|No error|error|states," $(MODEL_BUILD)/$$name.log | grep -v -E "thread|further liveness"; \
	  if [ $$status -ne 0 ]; then echo "$$name failed (exit $$status), see $(MODEL_BUILD)/$$name.log"; exit 1; fi; \
	done

$(MODEL_BUILD)/%.c: formal/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread
