# Maelstrom-RCD

Maelstrom-RCD is the replica soft-combining decoder of a satellite hub
demodulator. It stores the soft symbols of return-link bursts in twelve
replica slots, has each replica decoded alone, and when a packet's singles
fail it correlates the stored replicas, aligns them and sums them by maximal
ratio into one LLR stream for the turbo decoder. This repository holds the
sky130hd implementation at 75 MHz: about 40,000 cells and eight SRAM macros
in one flat L-shaped block, and the IHP SG13G2 reference netlist synthesized
from the same RTL.

![Routed block](doc/figures/layout.png)

*The routed block (run 004, layout of commit `b92b6f6`, rebuilt identically in run 005): banks 0 and 1
along the south edge, bank 2 and the replica table in the upper arm, the
channel-estimate RAM at the west, and the notch for the decoder's
interleaver memory at the northeast.*

**Status: signed off.** `make signoff` from a clean checkout of commit
`7d77d3a` (run 005) gave SIGNOFF PASS for the sky130hd level `maelstrom_rcd`
(30 checks passed), and the project's own checks passed on the same layout.
The IHP level `maelstrom_rcd_ihp` is judged, as planned, by its design,
bench and size checks and its early sign-off, which all pass (SIGNOFF
PARTIAL is the best verdict such a run gives). No item is pending. Run 004
had given the same figures on the same layout.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 75 MHz (13.333 ns) at ss_100C_1v60, 5% OCV, 0.4 ns setup uncertainty | Setup slack +0.834 ns | sign-off, run 004 |
| Hold | Met at ss_100C_1v60 and ff_n40C_1v95, 50 ps uncertainty | Hold slack +0.110 ns (ff_n40C_1v95) | sign-off, run 004 |
| Fabric clock and scan shift | 50 MHz; both clocks 25 MHz in `shift` | All 48 slack items pass in `func` and `shift` | sign-off, run 004 |
| Two-replica combine, different banks, four lanes | Under 300 cycles (sign-off holds at most 299) | 287 cycles | sign-off bench figure, run 004 |
| Read address to LLR | At most 8 cycles | 8 cycles, counting both ends | `make check-latency`, run 004 |
| Size | About 37,000 cells, four lanes planned | 40,082 logic cells at four lanes | synthesis, run 001 |
| Starting utilization | 45% of the L | 45.0% at the floorplan, 46.1% after placement | run 004 |
| Outline | L, notch about a third of width and height | 3220 x 2090 um, notch 1073 x 697 um | run 004 |
| Edges and layers | Pins by interface; signals li1, met1 to met4; grid met4 and met5 | `make check-floorplan` passes | run 004 |
| Static IR drop | At most 3% per rail, 6 mW per SRAM | 0.34% (estimate: SRAM power from the specification's figure) | sign-off, run 004 |
| Power | None stated | 130.0 mW on the sustained workload (estimate) | sign-off, run 004 |
| DRC, LVS, antenna | Clean | Clean (SRAM macros as black boxes, density not checked) | sign-off, run 004 |
| Verification | Self-checking bench from the specification; coverage and mutants | 11 runs pass; 99.8% of lines and 98.7% of branches; 26 of 30 mutants caught, 19 of 20 in control logic | sign-off, run 004 |
| IHP reference | Same RTL, only wrappers changed; identical LLR stream | Bench passes on its netlist; LLR ports equal in all 22,788 cycles of the workload | `make compare-kits`, run 004 |

## RTL freeze

The RTL is frozen at commit `fe6665e`, with `LANES` = 4. The outline was
then fixed at 45% utilization of the frozen, scan-inserted netlist: the die
polygon (0, 0), (3220, 0), (3220, 1393), (2147, 1393), (2147, 2090),
(0, 2090) um, a box of 3220 by 2090 um and a die area of 5,981,919 um2. An
RTL change from here on needs a reason from a sign-off report, a review
finding or a failing test, recorded in `runs/`.

## Open items and known weaknesses

- The SRAM macros have typical-only views, so every timing, power and drop
  figure that passes through them is an estimate (10% derate on their
  delays; 6 mW per macro from the specification for their power).
- DRC and LVS treat the SRAM macros as black boxes, and the DRC run did not
  check metal density. No metal fill is inserted.
- Pins on the notch's inner edges stand 1 um inside the die, because the
  router took pins flush with the notch for obstructions.
- The sign-off command reports die and core areas of the L's bounding box
  (6.73 mm2 for the die); the L's own areas are in the plan.
- Five mutants survive the bench (all allowed by the bar): the weight
  buffer's index without a reset, the AHB slave's settle counter after
  `hresetn` (it shows only at other clock phases than the bench's), the
  correlator's clock gate inverted (a timing fault a zero-delay simulation
  cannot see), the solver's `corr_seen` term (the correlation always ends
  after the solver's fetch), and one age bit of the scheduler's pick.
- A replica-table read that meets a write of the same word is held back a
  cycle; the bench cannot place a read in exactly that cycle, so only a
  throwaway test checked it.
- Synthesis warns that the ingest writer reads its 12-bit evictable mask with
  a 4-bit index that could pass its end. The index comes from the slot
  choice, which never exceeds 11, and the equivalence proof treats the
  RTL's X there as free.
- Same-bank combines read a word's two halves in successive cycles, so from
  the first of those reads the LLR beat comes 9 cycles later; the
  specification's limit of 8 holds without contention, as it states.
- The block keeps up with a full symbol stream only while few packets need
  a combine, because one job reads the banks at a time (review row A1).
- `LANES` stays at four although three lanes would come nearer the planned
  37,000 cells, because three lanes cannot meet the 299-cycle combine limit.

## Using it

The checks that run on every landing are `make ci` (`.ci/run` installs what
they use first). Other targets:

| Target | Result |
|---|---|
| `make bench` | The testbench's eleven runs on the RTL |
| `make model-test`, `make model-vectors` | The reference model's unit tests, and its vectors in `tests/cases/` |
| `make model` | The Murphi models of the slot and job protocol (outside CI) |
| `make synth`, `make synth-ihp` | The sky130hd and IHP netlists |
| `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | The layout, stage by stage; each stage is redone only when its inputs' content changes |
| `make views` | Hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC |
| `make check-floorplan`, `make check-clocks` | The floorplan, scan, skew and SRAM capture-lag checks of the project |
| `make check-scan`, `make check-reset-x`, `make compare-kits`, `make check-latency` | Scan shift, four-state reset, IHP against sky130 LLR stream, read-to-LLR latency |
| `make early` | Early sign-off of both levels |
| `make equivalence` | Equivalence of the placed netlist with the RTL |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make picture` | `doc/figures/layout.png` |

The project needs the machine's `signoff` command (the sign-off; its
configurations are `signoff/maelstrom_rcd.toml` and
`signoff/maelstrom_rcd_ihp.toml`), OpenROAD-flow-scripts at `$FLOW_HOME`, the
sky130A and ihp-sg13g2 kits at `$PDK_ROOT`, Verilator, Yosys, KLayout,
Python 3 with NumPy and pytest, and Debian's rumur for `make model`. The
synthesis, placement and routing, simulation and equivalence tools, with
their versions and the step each runs, are listed in `tools/README.rst`.
The build folder is `build/`.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | The RTL, one module per file, with the kit wrappers in `rtl/sky130/` and `rtl/ihp/` |
| `tb/`, `tests/` | The self-checking testbench, the model's unit tests and the generated vectors |
| `model/` | The Python reference model, bit-exact at the LLR port |
| `formal/` | Murphi models of the slot and job protocol |
| `constraints/` | SDC by clock and interface, for each mode and kit |
| `kit/` | Set-up of the installed kits at build time (dont-use lists, run-time SRAM views) |
| `flow/` | Floorplan, grid, scan, placement, clock tree, routing and view scripts and settings |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | The design plan, the interface specification, the design review and the integration notes |
| `runs/` | The run table and a record of each run that decided something |
| `tools/` | Everything that names a tool, with versions |
