# run 033 (release 2.0, clean clone of 340935e, make -j3 signoff): written by scripts/report_excerpts.py from the sign-off's report.json
PASS  lock         2 of 2 items passed
PASS  design       14 of 14 items passed
PASS  bench        16 of 16 items passed
PASS  coverage     3 of 3 items passed
PASS  mutants      2 of 2 items passed
PASS  gatesim      24 of 24 items passed
PASS  size         2 of 2 items passed
PASS  equiv        6 of 6 items passed
PASS  rtl          7 of 7 items passed
PASS  structure    7 of 7 items passed
PASS  crossings    7 of 7 items passed
PASS  frozen       6 of 6 items passed
PASS  placement    4 of 4 items passed
PASS  macros       11 of 11 items passed
PASS  grid         7 of 7 items passed
PASS  routing      6 of 6 items passed
PASS  antenna      1 of 1 items passed
PASS  power        4 of 4 items passed
PASS  ir           2 of 2 items passed
PASS  drc          3 of 3 items passed
PASS  lvs          11 of 11 items passed
PASS  corners      12 of 12 items passed
PASS  parasitics   3 of 3 items passed
PASS  slack        48 of 48 items passed
PASS  clocks       16 of 16 items passed
PASS  electrical   19 of 19 items passed
PASS  sdc          21 of 21 items passed
PASS  constrained  19 of 19 items passed
PASS  exceptions   3 of 3 items passed
N/A   rebuilt
N/A   levels
PASS  goals        2 of 2 items passed
N/A   faults
PASS  record       16 of 16 items passed
verdict: SIGNOFF PASS
