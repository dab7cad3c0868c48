Run 021: first release 1.1 run, cut off
=========================================

A fresh clone of commit ``d1675fc`` with an empty build folder ran
``make -j3 signoff SIGNOFF_JOBS=5`` from 11:18 UTC. It rebuilt the kit
views, the release 1.0 layout to GDS, the patched RTL's two netlists, the
ECO stage on the routed release database and the hand-off views, and ran
the sign-off command on the three levels side by side. The machine was shut
down at about 13:05, while the project's own checks on the ECO layout were
running, and its build folder and log were lost. Run 022 repeated the whole
run from a new clone of the same commit; this record keeps what run 021 had
shown before it stopped, as it was read off its log during the run.

Finished before the stop:

- ``maelstrom_rcd`` (release 1.0): SIGNOFF PASS, 30 checks passed, every
  figure equal to run 007's (setup +0.645 ns, hold +0.117 ns).
- ``maelstrom_rcd_eco`` (the layout after ECO 1): SIGNOFF PASS, 31 checks
  passed, the frozen check among them:
  setup +0.643 ns, hold +0.115 ns, ``synth_cells`` 40,832, cell area
  606,399 um2, wire 3,458,963 um, power 130.0 mW, static drop 0.34%,
  mutants 28 of 30 and 20 of 20; frozen: 3,782 cells added, 1,387 removed,
  none resized, none moved, 8,597 nets rerouted.
- ``maelstrom_rcd_ihp`` from the patched RTL: 11 checks passed (28 of 30
  and 20 of 20 mutants), the early run passed, ``make time-ihp`` gave setup
  +4.521 ns (``clk``) and +9.388 ns (``hclk``), hold +0.051 ns and
  +0.053 ns; ``signoff-ihp: 0 of 3 parts failed``.
- Own checks on the ECO layout: ``eco-check-floorplan``,
  ``eco-check-clocks``, ``eco-check-scan`` (7,565 flops in 8 chains) and
  ``eco-check-reset-x`` passed.

Not run before the stop: ``eco-compare-kits``, ``eco-check-latency``,
``eco-check-density``, ``eco-check-abstract``, ``eco-ports``,
``eco-check-ready`` and ``eco-check-timing``. Run 022 ran them.

Before the stop, ``scripts/report_excerpts.py`` had written the verdict
lines and the worst setup path of both sky130 levels from run 021's
reports; run 022's excerpts (``022-excerpts/``) are the same, line for line
but the header, and they stand in for both. ``doc/figures/eco.png`` was
drawn from run 021's DEFs, and run 022's DEFs give the same picture byte
for byte.
