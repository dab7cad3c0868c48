# The four-state simulator behind make check-reset-x; the script fills in {files} and {top}
CHECK_FOUR_STATE_SIM = poppy sim -f {files} --top {top} --seed 1 --threads 1
