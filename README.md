# Maelstrom-RCD

Maelstrom-RCD is the replica soft-combining decoder of a satellite hub
demodulator. It stores the soft symbols of return-link bursts in twelve
replica slots, has each replica decoded alone, and when a packet's singles
fail it correlates the stored replicas, aligns them and sums them by maximal
ratio into one LLR stream for the turbo decoder. This repository holds the
sky130hd implementation at 75 MHz, about 40,000 cells and eight SRAM macros
in one flat L-shaped block, and the IHP SG13G2 reference netlist synthesized
from the same RTL.

![Placed cells by unit](doc/figures/units.png)

*Placed standard cells coloured by unit, macros named and pins by interface, without routing (run 006, layout of commit `42b03f8`, which run 007 rebuilt unchanged). Banks 0 and 1 lie along the south edge, bank 2 and the replica table in the upper arm, the channel-estimate RAM at the west, and the notch for the decoder's interleaver memory at the northeast. The routed GDS is drawn in `doc/figures/layout.png`.*

**Status: release 1.0, signed off at commit `ef8dafc`.** `make signoff` from
a clean clone of that commit with an empty build folder (run 007) gave
SIGNOFF PASS for the sky130hd level `maelstrom_rcd` (30 checks passed), and
every own check passed on the same layout. The IHP level
`maelstrom_rcd_ihp` passed every sign-off check that a netlist without
layout can take (11 checks; SIGNOFF PARTIAL is the best verdict such a run
gives), its early sign-off and `make time-ihp`. Every figure in the next
table comes from run 007 unless its row says otherwise; run 006 had given
the same layout and figures.

**ECO 1 is built but not signed off.** It is in progress on the release
database (next section): its patches, its ECO stage and its checks are in
place, the IHP level of the patched RTL passes its sign-off checks, and the
patched RTL shows every port of release 1.0 in every cycle of every bench
run. The whole sign-off of the ECO layout has not yet passed. The last
judged layout (round 8, run 015) routes clean and passes the bench on its
final netlist, but the sign-off's proof found 224 time-stamp bits that
differ from the patched RTL, from a net that the ECO stage reused wrongly.
Round 9 changes that rule, but its larger patch did not route (20,449
violations left). The open items stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 75 MHz (13.333 ns) at ss_100C_1v60, 5% OCV, 0.4 ns setup uncertainty | Setup slack +0.645 ns | sign-off, run 007, `ef8dafc` |
| Hold | Met at ss_100C_1v60 and ff_n40C_1v95, 50 ps uncertainty | Hold slack +0.117 ns (ff_n40C_1v95) | sign-off, run 007, `ef8dafc` |
| Fabric clock and scan shift | 50 MHz; both clocks 25 MHz in `shift` | All 48 slack items pass in `func` and `shift` | sign-off, run 007, `ef8dafc` |
| Two-replica combine, different banks, four lanes | Under 300 cycles (sign-off holds at most 299) | 287 cycles | sign-off bench figure, run 007, `ef8dafc` |
| Read address to LLR | At most 8 cycles | 8 cycles, counting both ends | `make check-latency`, run 007, `ef8dafc` |
| Size | About 37,000 cells planned; corrected to the measured count at four lanes | `synth_cells` 40,596 (40,150 logic cells) | sign-off, run 007, `ef8dafc` |
| Starting utilization | 45% of the L | 45.0% at the floorplan | run 004, unchanged since |
| Outline | L, notch about a third of width and height; die box at most 6,730,000 um2 | 3220 x 2090 um, notch 1073 x 697 um; box 6,729,800 um2 | sign-off goals, run 007, `ef8dafc` |
| Edges and layers | Pins by interface; signals li1, met1 to met4; grid met4 and met5 | `make check-floorplan` passes | run 007, `ef8dafc` |
| Static IR drop | At most 3% per rail, 6 mW per SRAM | 0.34% (estimate: SRAM power) | sign-off, run 007, `ef8dafc` |
| Power | None stated | 129.8 mW on the sustained workload (estimate) | sign-off, run 007, `ef8dafc` |
| DRC, LVS, antenna | Clean | Clean (SRAM macros as black boxes) | sign-off, run 007, `ef8dafc` |
| Metal density | Kit's rules | No marker from the kit's density deck (metal 5.8 to 20.8% per layer); no fill inserted | `make check-density`, run 007, `ef8dafc` |
| Verification | Self-checking bench from the specification; coverage and mutants | 12 runs pass; 99.8% of lines and 98.7% of branches; 28 of 30 mutants caught, 20 of 20 in control logic | sign-off, run 007, `ef8dafc` |
| Equivalence | Netlist equal to the RTL | EQUIVALENT, with X in the reference bound; the sign-off's equiv and rtl checks pass | `make equivalence` at `5fa14e3`; sign-off, run 007, `ef8dafc` |
| IHP reference timing | 75 MHz at slow_1p08V_125C, hold at fast_1p32V_m40C, IHP constraints | Setup +4.152 ns (`clk`), +9.336 ns (`hclk`); hold +0.051 ns; no wires, ideal clocks, after the reset tree and hold repair | `make time-ihp`, run 007, `ef8dafc` |
| IHP reference proof | Same RTL, only wrappers changed | 11 sign-off checks pass (bench, coverage, 27 of 30 and 20 of 20 mutants, gatesim, size, equiv, rtl, structure, crossings and others); LLR ports equal to sky130's in all 22,788 cycles | sign-off and `make compare-kits`, run 007, `ef8dafc` |

## ECO 1: the LLR ready path

Release 1.0's least port slack was on `m_llr_ready` (+1.032 ns), which
drove the skid FIFO's pointers, count and credits and, through the end of a
job, the scheduler's flags and time stamps. ECO 1 changes the RTL so that
the pin only loads the output register, and brings the change into the
routed release database (*Maelstrom-RCD design plan*, ECO 1). The release's
RTL, bench, constraints and flow scripts are unchanged: the RTL and bench
changes are patches in `eco/`, which make applies to a copy under
`build/eco/`, and `flow/eco.tcl` is the ECO stage. The runs are recorded in
`runs/008-eco1.rst`; the figures below are from the commits named.

| Target of ECO 1 | Measured | Run, commit |
|---|---|---|
| No port changes in any cycle | All 12 bench runs equal in every port and cycle, release RTL against patched RTL under the patched bench (`make eco-ports`) | `8c44134` |
| `m_llr_ready` reaches registers only through the output register's load enable | 60 register pins, all of the output register, in the synthesized patched netlist and in the round 8 layout (`make eco-check-ready`); 751 pins outside it in release 1.0 | run 015 |
| Worst setup path from `m_llr_ready` at ss_100C_1v60, at least +3.0 ns | +3.328 ns to the output register in round 6 (run 013), but +2.659 ns to a kept register of the old logic, which round 7 removes; round 8 not yet timed at sign-off | runs 013, 015 |
| Every other path group within 50 ps of release 1.0 | Round 6: setup of `clk` +0.637 ns against +0.645, hold +0.121 against +0.117, all others within 50 ps but three: `m_llr_tag` output setup (-229 ps), clock-gate enables (-252 ps), recovery in `shift` (-88 ps) | run 013 |
| Frozen: ports, pins, pin order, outline, unchanged cells in place | No unchanged cell moved in any round (the ECO stage's own count); the sign-off's frozen check not yet passed on a judged round | runs 008 to 015 |
| Equivalence with the resynthesized patched RTL | Failed in run 014 (947 registers, wrong reuse) and run 015 (224 time-stamp bits, a reused borrow); gatesim passes on round 8 | runs 014, 015 |
| Release 1.0's own checks on the ECO layout | Round 7: scan shift through 8 chains of 7,565 flops, four-state reset, latency 8 cycles, density pass; the kits comparison failed on its netlist; round 8: `m_llr_ready` fan-out passes | runs 014, 015 |
| IHP reference from the patched RTL | 11 sign-off checks pass (28 of 30 and 20 of 20 mutants, rtl, equiv), early run, `make time-ihp` (+4.521 ns setup, +0.051 ns hold) | IHP level, `8c44134` |
| Spare cells | 80 groups of 9 gates and a tie over the standard-cell area, no cell more than 340 um from a group | run 014 |

## RTL freeze

The RTL was frozen at commit `fe6665e`, and the outline was then fixed at
45% utilization: the die polygon (0, 0), (3220, 0), (3220, 1393),
(2147, 1393), (2147, 2090), (0, 2090) um, a box of 3220 by 2090 um and an L
of 5,981,919 um2. One change followed, at `42b03f8`: the ingest writer no
longer reads past the end of its evictable mask, and the lane count is a
local parameter (review rows I3 and I4, run 006).

## Open items and known weaknesses

- The SRAM macros have typical-only views, so every timing, power and drop
  figure that passes through them is an estimate (10% derate on their
  delays; their Liberty power and 6 mW per macro from the specification).
  The integration notes list those figures.
- DRC and LVS treat the SRAM macros as black boxes. The sign-off's DRC deck
  does not code the density rules, and no metal fill is inserted; our own
  run of the kit's density deck found no marker.
- Pins on the notch's inner edges stand 1 um inside the die, because the
  router took pins flush with the notch for obstructions. The LEF abstract
  keeps a lane open from each to the notch (`make check-abstract`). No
  top-level route into them was tried.
- The sign-off command reports die and core areas of the L's bounding box
  (6.73 mm2 for the die); the L's own areas are in the plan.
- Two mutants survive the bench, and no reachable state shows them at a
  port: the weight index without a reset and the solver's `corr_seen` term.
  The test plan (`tb/README.rst`) gives the reason and the check that holds
  each. The IHP level's own draw leaves a third, one step of the ingest
  writer's search for the oldest evictable slot (`rtl/rcd_ingest.sv:257`).
  It can only mark slot 5 when an older candidate in slots 0 to 4 is marked
  too, and the lowest-numbered mark wins, so the evicted slot never changes;
  the test plan gives the argument. One run uses a 15 ns `hclk`, faster than the specification's 20 ns,
  because only that ratio shows the AHB slave's short settle count.
- The pairs run holds an isolated combine to exactly 287 cycles, so any
  intended change to the combine pipeline must update the bench and the
  plan together.
- In release 1.0, `m_llr_ready` drives the LLR output stage's enables
  straight from its pin; its setup slack (1.0 ns at ss_100C_1v60) is the
  least of all port paths. ECO 1 changes that, and is not signed off yet.
- The ECO stage's metal-only mode (`RCD_ECO_METAL_ONLY=1`, spare cells
  only) is written but has not been run on a change.
- Same-bank combines read a word's two halves in successive cycles, so from
  the first of those reads the LLR beat comes 9 cycles later; the
  specification's limit of 8 holds without contention, as it states.
- The block keeps up with a full symbol stream only while few packets need
  a combine, because one job reads the banks at a time (review row A1).
- The IHP reference is not laid out. Its reset buffer tree and memory hold
  buffers are added without placement, and its timing has no wires. Its
  memories' fast view is at -55 C, the kit's only one.
- The planned 37,000 cells were an estimate; four lanes are the only count
  that meets the combine time and the read-to-LLR latency, and the plan's
  size section derives why. The measured count stands as the planned size.

## Using it

The checks that run on every landing are `make ci` (`.ci/run` installs what
they use first, Python packages from `tests/requirements.txt` in an
environment of their own). Other targets:

| Target | Result |
|---|---|
| `make bench` | The testbench's twelve runs on the RTL |
| `make model-test`, `make model-vectors` | The reference model's unit tests, and its vectors in `tests/cases/` |
| `make model` | The Murphi models of the slot and job protocol (outside CI) |
| `make synth`, `make synth-ihp` | The sky130hd and IHP netlists |
| `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | The layout, stage by stage; each stage is redone only when its inputs' content changes |
| `make eco` | ECO 1 on the routed release database: the patches of `eco/` applied to a copy, its synthesis, and the ECO stage to GDS (flow variant `eco`) |
| `make eco-bench`, `make eco-ports` | The bench on the patched RTL; every port in every cycle of every run, release RTL against patched RTL |
| `make eco-check-ready`, `make eco-check-timing` | `m_llr_ready` reaches only the output register; the ECO's own timing targets against the release |
| `make views` | Hand-off views in `build/views/` from the ECO database: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode, scan order, and the IHP netlist with its SDC |
| `make check-floorplan`, `make check-clocks`, `make check-abstract` | Floorplan and scan targets, clock skew and SRAM capture lag, the LEF abstract's free notch |
| `make check-scan`, `make check-reset-x`, `make compare-kits`, `make check-latency` | Scan shift, four-state reset, IHP against sky130 LLR stream, read-to-LLR latency |
| `make check-density`, `make scan-order` | Metal density by the kit's density deck, the scan chains in shift order |
| `make time-ihp` | Timing of the IHP reference netlist before layout |
| `make early` | Early sign-off of both levels |
| `make equivalence` | Equivalence of the placed netlist with the RTL |
| `make signoff` | Every level from a clean checkout: the release layout to GDS and its sign-off, the ECO and its sign-off, the IHP level, and the project's own checks on the ECO layout |
| `make worst-paths SIGNOFF_OUT=...` | The worst paths and the groups at risk of a sign-off run, for its record |
| `make picture-units`, `make picture` | `doc/figures/units.png` (cells by unit), `doc/figures/layout.png` (the routed GDS) |

Every check of our own has a `-bad` target that passes only when the check
fails on a bad input (*Maelstrom-RCD checks beside sign-off*).

The project needs the machine's `signoff` command (the sign-off; its
configurations are `signoff/maelstrom_rcd.toml` for release 1.0,
`signoff/maelstrom_rcd_eco.toml` for the layout after ECO 1 and
`signoff/maelstrom_rcd_ihp.toml`), OpenROAD-flow-scripts at `$FLOW_HOME`, the
sky130A and ihp-sg13g2 kits at `$PDK_ROOT`, Verilator, Yosys, KLayout with
its Python module at `$PYTHON_EXE`, Python 3 with NumPy and pytest, and
Debian's rumur for `make model`. The synthesis, placement and routing,
simulation and equivalence tools, with their versions and the step each
runs, are listed in `tools/README.rst`. The build folder is `build/`.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | The RTL of release 1.0, one module per file, with the kit wrappers in `rtl/sky130/` and `rtl/ihp/` |
| `eco/` | ECO 1 as patches to the RTL and the testbench, applied by make to a copy under `build/eco/` |
| `tb/`, `tests/` | The self-checking testbench and its test plan, the model's unit tests, the generated vectors and the checks' bad inputs |
| `model/` | The Python reference model, bit-exact at the LLR port |
| `formal/` | Murphi models of the slot and job protocol |
| `constraints/` | SDC by clock and interface, for each mode and kit |
| `kit/` | Set-up of the installed kits at build time (dont-use lists, run-time SRAM views) |
| `flow/` | Floorplan, grid, scan, placement, clock tree, routing and view scripts and settings |
| `scripts/` | The project's own checks and reports |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | The design plan, the interface specification, the design review, the integration notes and the checks beside sign-off |
| `runs/` | The run table and a record of each run that decided something |
| `tools/` | Everything that names a tool, with versions |
