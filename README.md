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
gives), its early sign-off and `make time-ihp`. No item is pending. Every
figure below comes from run 007 unless its row says otherwise; run 006 had
given the same layout and figures.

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
- `m_llr_ready` drives the LLR output stage's enables straight from its pin;
  its setup slack (1.0 ns at ss_100C_1v60) is the least of all port paths.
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
| `make views` | Hand-off views in `build/views/`: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode, scan order, and the IHP netlist with its SDC |
| `make check-floorplan`, `make check-clocks`, `make check-abstract` | Floorplan and scan targets, clock skew and SRAM capture lag, the LEF abstract's free notch |
| `make check-scan`, `make check-reset-x`, `make compare-kits`, `make check-latency` | Scan shift, four-state reset, IHP against sky130 LLR stream, read-to-LLR latency |
| `make check-density`, `make scan-order` | Metal density by the kit's density deck, the scan chains in shift order |
| `make time-ihp` | Timing of the IHP reference netlist before layout |
| `make early` | Early sign-off of both levels |
| `make equivalence` | Equivalence of the placed netlist with the RTL |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command on both levels and the project's own checks |
| `make worst-paths SIGNOFF_OUT=...` | The worst paths and the groups at risk of a sign-off run, for its record |
| `make picture-units`, `make picture` | `doc/figures/units.png` (cells by unit), `doc/figures/layout.png` (the routed GDS) |

Every check of our own has a `-bad` target that passes only when the check
fails on a bad input (*Maelstrom-RCD checks beside sign-off*).

The project needs the machine's `signoff` command (the sign-off; its
configurations are `signoff/maelstrom_rcd.toml` and
`signoff/maelstrom_rcd_ihp.toml`), OpenROAD-flow-scripts at `$FLOW_HOME`, the
sky130A and ihp-sg13g2 kits at `$PDK_ROOT`, Verilator, Yosys, KLayout with
its Python module at `$PYTHON_EXE`, Python 3 with NumPy and pytest, and
Debian's rumur for `make model`. The synthesis, placement and routing,
simulation and equivalence tools, with their versions and the step each
runs, are listed in `tools/README.rst`. The build folder is `build/`.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | The RTL, one module per file, with the kit wrappers in `rtl/sky130/` and `rtl/ihp/` |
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
