# Four-state runs of the testbench: files, top, seed, plusargs
FOUR_STATE_SIM = poppy sim -f $(1) --top $(2) --seed $(3) --threads 1 $(4)
# Lines the four-state simulator prints after the bench's last line
FOUR_STATE_CLOSING = ^poppy: (warning|note):
