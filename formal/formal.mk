# Murphi models of the slot and job protocol, run outside CI

MODEL_BUILD := build/rtl_ctl/formal
MODEL_THREADS ?= 4
MODELS := rcd_jobs

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(MODELS))
	@for name in $(MODELS); do \
	  echo "== $$name"; \
	  timeout 300 $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "cover|No error|error|State|states," $(MODEL_BUILD)/$$name.log | grep -v "thread"; \
	  if [ $$status -ne 0 ]; then echo "$$name failed (exit $$status), see $(MODEL_BUILD)/$$name.log"; exit 1; fi; \
	done

$(MODEL_BUILD)/%.c: formal/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread
