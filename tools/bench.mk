# Four-state runs of the testbench: files, top, seed, plusargs
FOUR_STATE_SIM = poppy sim -f $(1) --top $(2) --seed $(3) --threads 1 $(4)
