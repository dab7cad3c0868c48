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

**Status: release 1.2, signed off at commit `e338f51` (tag `release-1.2`).**
Release 1.2 is release 1.1 plus ECO 2, the `REVISION` register in metal
only (next sections). `make -j3 signoff` from a clean clone of that commit
with an empty build folder (run 027) gave SIGNOFF PASS for the release 1.0
layout `maelstrom_rcd` (30 checks passed), for the layout after ECO 1,
`maelstrom_rcd_eco` (release 1.1, 31 checks passed) and for the layout
after ECO 2, `maelstrom_rcd_eco2` (release 1.2, 31 checks passed, the
frozen check with its base layers among them). The IHP level
`maelstrom_rcd_ihp`, synthesized from the 1.2 RTL, passed every sign-off
check that a netlist without layout can take (11 checks; SIGNOFF PARTIAL is
the best verdict such a run gives), its early sign-off and `make time-ihp`.
All twelve own checks on the 1.2 layout passed, and `make signoff` ended
with exit status 0. Release 1.1's own miss against release 1.0, the clock
gates' enables (+1.228 ns against +2.012 ns), is unchanged in 1.2 and stays
in `signoff/pending` (see the open items below).

Releases 1.0 (commit `ef8dafc`, tag `release-1.0`, run 007) and 1.1 (commit
`d1675fc`, tag `release-1.1`, run 022) are unchanged: their RTL, bench,
patches, constraints and flow scripts are byte-identical, and run 027
rebuilt both layouts with every sign-off figure the same. Run 026, the
first release run of the commit before (`3145807`), was stopped by the
machine's OOM killer while three sky130 levels' sign-off ran at once;
`make signoff` now runs at most two of them side by side.

![What ECO 1 changed](doc/figures/eco.png)

*ECO 1 on the release layout (runs 021 and 022, commit `d1675fc`, `make picture-eco`; both runs drew the same picture): cells of release 1.0 that the ECO kept in grey, new cells in red (the patch, its registers, repair buffers and diodes), the 79 spare groups in blue, the 1,387 removed cells in orange at their old places, macros in tan. The new logic lies in the scheduler's region south of the logic, at the combiner's output stage by the `m_llr_` pins at the notch, and in the solver at the west, where the product register's cone was copied whole.*

## Targets and results

Release 1.0 is the level `maelstrom_rcd` (run 007, commit `ef8dafc`).
Release 1.1 is the level `maelstrom_rcd_eco`, the layout after ECO 1 (run
022, commit `d1675fc`). Release 1.2 is the level `maelstrom_rcd_eco2`, the
layout after ECO 2 (run 027, commit `e338f51`). Run 027 also rebuilt and
signed off releases 1.0 and 1.1, with every sign-off figure in their
columns the same. Every figure is from the sign-off unless its row names a
check of ours.

| Target | Specification | Release 1.0 (`maelstrom_rcd`, runs 007 and 027) | Release 1.1 (`maelstrom_rcd_eco`, runs 022 and 027) | Release 1.2 (`maelstrom_rcd_eco2`, run 027) |
|---|---|---|---|---|
| Core clock | 75 MHz (13.333 ns) at ss_100C_1v60, 5% OCV, 0.4 ns setup uncertainty | Setup slack +0.645 ns | Setup slack +0.643 ns | Setup slack +0.643 ns |
| Hold | Met at ss_100C_1v60 and ff_n40C_1v95, 50 ps uncertainty | Hold slack +0.117 ns (ff_n40C_1v95) | Hold slack +0.115 ns (ff_n40C_1v95) | Hold slack +0.115 ns (ff_n40C_1v95) |
| Fabric clock and scan shift | 50 MHz; both clocks 25 MHz in `shift` | All 48 slack items pass in `func` and `shift` | All 48 slack items pass | All 48 slack items pass |
| `m_llr_ready` | The port with the least slack in release 1.0; ECO 1's target at least +3.0 ns, ECO 2's within 50 ps of release 1.1 | +1.032 ns, through the FIFO's count and pointers | +3.599 ns in the sign-off's report, +3.561 ns over every endpoint by our own run of OpenSTA on the sign-off's files; through the output register's load enable only (`make eco-check-timing`, `make eco-check-ready`) | +3.595 ns in the sign-off's report (`make eco2-check-timing`); through the output register's load enable only (`make eco2-check-ready`) |
| Two-replica combine, different banks, four lanes | Under 300 cycles (sign-off holds at most 299) | 287 cycles | 287 cycles | 287 cycles |
| Read address to LLR | At most 8 cycles | 8 cycles, counting both ends (`make check-latency`) | 8 cycles (`make eco-check-latency`) | 8 cycles (`make eco2-check-latency`) |
| Size | About 37,000 cells planned; corrected to the measured count at four lanes | `synth_cells` 40,596 (40,150 logic cells) | `synth_cells` 40,832 from the patched RTL; the layout keeps release 1.0's cells and adds 3,782, removes 1,387 | `synth_cells` 40,892 from the 1.2 RTL; the layout keeps every cell of release 1.1 and wires 23 of its spare gates |
| Starting utilization | 45% of the L | 45.0% at the floorplan (run 004) | Unchanged: the outline and every kept cell's place are frozen | Unchanged: every cell's place is frozen |
| Outline | L, notch about a third of width and height; die box at most 6,730,000 um2 | 3220 x 2090 um, notch 1073 x 697 um; box 6,729,800 um2 | The same; the frozen check holds ports, pins, pin order and outline | The same; the frozen check holds ports, pins, pin order, outline and base layers |
| Edges and layers | Pins by interface; signals li1, met1 to met4; grid met4 and met5 | `make check-floorplan` passes | `make eco-check-floorplan` passes on the routed layout | `make eco2-check-floorplan` passes; only met1 to met4 and their vias differ from release 1.1 (`make eco2-metal-check`) |
| Static IR drop | At most 3% per rail, 6 mW per SRAM | 0.34% (estimate: SRAM power) | 0.34% (estimate: SRAM power) | 0.34% (estimate: SRAM power) |
| Power | None stated | 129.8 mW on the sustained workload (estimate) | 130.0 mW (estimate) | 130.0 mW (estimate) |
| DRC, LVS, antenna | Clean | Clean (SRAM macros as black boxes) | Clean (SRAM macros as black boxes) | Clean (SRAM macros as black boxes); no diode or other cell placed |
| Metal density | Kit's rules | No marker from the kit's density deck (metal 5.8 to 20.8% per layer); no fill inserted (`make check-density`) | No marker from the kit's density deck; no fill inserted (`make eco-check-density`) | No marker from the kit's density deck; no fill inserted (`make eco2-check-density`) |
| Verification | Self-checking bench from the specification; coverage and mutants | 12 runs pass; 99.8% of lines and 98.7% of branches; 28 of 30 mutants caught, 20 of 20 in control logic | 12 runs pass on the patched RTL; 99.8% of lines and 98.7% of branches; 28 of 30 and 20 of 20 mutants | 12 runs pass on the 1.2 RTL (`revision` in place of `ahb`); 99.8% of lines and 98.7% of branches; 28 of 30 and 20 of 20 mutants; the revision logic's 16 mutants all caught (`make eco2-mutants`, run 024) |
| Equivalence | Netlist equal to the RTL | The sign-off's equiv and rtl checks pass; `make equivalence` EQUIVALENT at `5fa14e3` | The sign-off's equiv (against the patched RTL's synthesis) and rtl (against the patched RTL) pass | The sign-off's equiv (against the 1.2 RTL's synthesis, no cone copied) and rtl (against the 1.2 RTL) pass |
| Frozen | A functional ECO keeps ports, pins, pin order, outline and every kept cell's place | \- | The frozen check passes: 3,782 cells added, 1,387 removed (the exceptions, listed), none resized or moved, 8,597 nets rerouted | The frozen check passes with base layers frozen and no exception: 0 cells added, removed, resized or moved, 55 nets rerouted |
| IHP reference timing | 75 MHz at slow_1p08V_125C, hold at fast_1p32V_m40C, IHP constraints | Setup +4.152 ns (`clk`), +9.336 ns (`hclk`); hold +0.051 ns; no wires, ideal clocks (`make time-ihp`) | From the patched RTL (run 022): setup +4.521 ns (`clk`), +9.388 ns (`hclk`); hold +0.051 ns (`clk`), +0.053 ns (`hclk`) | From the 1.2 RTL: setup +4.257 ns (`clk`), +9.126 ns (`hclk`); hold +0.051 ns (`clk`), +0.053 ns (`hclk`) |
| IHP reference proof | Same RTL, only wrappers changed | 11 sign-off checks pass (27 of 30 and 20 of 20 mutants); LLR ports equal to sky130's in all 22,788 cycles (`make compare-kits`) | From the patched RTL (run 022): 11 sign-off checks pass (28 of 30 and 20 of 20 mutants); LLR ports equal to the ECO netlist's in all 22,788 cycles (`make eco-compare-kits`) | From the 1.2 RTL: 11 sign-off checks pass (28 of 30 and 20 of 20 mutants); LLR ports equal to the 1.2 netlist's in all 22,788 cycles (`make eco2-compare-kits`) |

## ECO 1: the LLR ready path

Release 1.0's least port slack was on `m_llr_ready` (+1.032 ns), which
drove the skid FIFO's pointers, count and credits and, through the end of a
job, the scheduler's flags and time stamps. ECO 1 changes the RTL so that
the pin only loads the output register, and brings the change into the
routed release database (*Maelstrom-RCD design plan*, ECO 1). The release's
RTL, bench, constraints and flow scripts are unchanged: the RTL and bench
changes are patches in `eco/`, which make applies to a copy under
`build/eco/`, and `flow/eco.tcl` is the ECO stage. The runs are recorded in
`runs/008-eco1.rst`; the figures below are from run 022, the release 1.1
run of commit `d1675fc`.

| Target of ECO 1 | Measured | Run |
|---|---|---|
| No port changes in any cycle | All 12 bench runs equal in every port and cycle, release RTL against patched RTL under the patched bench (`make eco-ports`) | run 022 |
| `m_llr_ready` reaches registers only through the output register's load enable | 60 register pins, all of the output register, in the final netlist (`make eco-check-ready`); 751 pins outside it in release 1.0 | run 022 |
| Worst setup path from `m_llr_ready` at ss_100C_1v60, at least +3.0 ns | +3.599 ns to `u_combiner.out_toggle` in the sign-off's report; +3.561 ns to `m_llr_data[13]` over every endpoint (release 1.0: +1.032 ns to `m_llr_data[31]`) | run 022 |
| Every other path group within 50 ps of release 1.0 | All 28 other groups within 50 ps or better but one, the clock-gate enables: +1.228 ns against +2.012 ns (**missed**, listed in `signoff/pending`); setup +0.643 against +0.645 ns, hold +0.115 against +0.117 ns (`make eco-check-timing`) | run 022 |
| Frozen: ports, pins, pin order, outline, kept cells in place | The sign-off's frozen check passes: 3,782 cells added, 1,387 removed (the listed exceptions), none resized, none moved, 8,597 nets rerouted | run 022 |
| Equivalence with the resynthesized patched RTL, and the rtl check against the patched RTL | Both pass | run 022 |
| Release 1.0's own checks on the ECO layout | All pass: floorplan, clocks, scan shift through 8 chains of 7,565 flops, four-state reset, latency 8 cycles, kits comparison, density, abstract | run 022 |
| IHP reference from the patched RTL | 11 sign-off checks pass (28 of 30 and 20 of 20 mutants), the early run and `make time-ihp` (+4.521 ns setup, +0.051 ns hold) | run 022 |
| Spare cells | 79 groups of 9 gates and a tie (711 gates, 1.8% of the logic cells) over the standard-cell area; no standard cell more than 340 um from a group's centre (`make eco-spare-reach`) | run 022 |

The ECO took twelve rounds. Rounds 9 to 12 found and fixed a patch too
dense to route, release nets that the router took round the new logic, a
start database that the sign-off's frozen check could not read, and a
multiplier whose proof the sign-off could not decide; `runs/008-eco1.rst`
tells each, and `runs/022-release-1.1.rst` gives run 022.

## ECO 2: the revision register

Releases 1.0 and 1.1 both read `ID` as 'RCD1'. ECO 2 adds a read-only
`REVISION` register at `0x018` (bits `[7:4]` the base-layer revision,
`[3:0]` the metal revision), which reads `0x00000021` in release 1.2 and
zero in 1.0 and 1.1, and makes it in metal only on the ECO 1 layout: every
cell, fill and spare stays where it is, and only met1 to met4 and their vias
change (*Maelstrom-RCD design plan*, ECO 2). Each bit comes from one tie
cell in the RTL and from a spare group's tie on the layout, so a later
metal change can set a new value; the integration notes list the tie and
pin of each bit. The RTL and bench changes are the patches in `eco/eco2/`,
applied on top of ECO 1's in a copy under `build/eco2/`. The spare-cell
patch tool (`scripts/spare_patch.py`) maps the change onto the spare kinds
and picks the spares, `flow/eco_metal.tcl` is the metal-only stage, and the
level `maelstrom_rcd_eco2` judges the result. The runs are in
`runs/024-eco2.rst`, and the release run in `runs/027-release-1.2.rst`.

| Target of ECO 2 | Measured | Run |
|---|---|---|
| `ID` unchanged, `REVISION` reads `0x00000021`, zero in 1.0 and 1.1 | The `revision` run passes on the 1.2 RTL and stops at its first read of `0x018` on the 1.1 RTL (`make eco2-bench-release`) | runs 024 and 027 |
| Ports differ from release 1.1 only in `ahb_hrdata` on reads of `0x018` | All 12 runs equal in every port and cycle but while `ahb_hrdata` holds a read of `0x018` (`make eco2-ports`) | runs 024 and 027 |
| Every bit metal-programmable | Each bit is a spare multiplexer's input wired to its own group's tie; a trial on the 1.2 layout that moves two of those wires reads `0x22`, changes only met1 to met4 and their vias, and is proved equal to its RTL (`make eco2-bump-trial`, `make eco2-bump-equivalence`) | run 025 |
| Patch mapped onto the spares by the tool | 23 spares (8 `mux2_2`, 5 `nand2_2`, 5 `nor2_2`, 5 `buf_4`) of eight groups; the patched netlist proved against the 1.2 RTL before routing; run 023's trial change takes 3 spares against 13 by hand; three changes refused, each with its reason (`make eco2-patch`, `make eco2-patch-bad`) | run 024 (the 1.2 patch again in run 027) |
| SIGNOFF PASS of `maelstrom_rcd_eco2`, frozen base layers | SIGNOFF PASS, 31 checks (`runs/027-excerpts/eco2/`); frozen: 0 cells added, removed, moved or resized, 55 nets rerouted, ports, pins, pin order and outline unchanged | runs 024 and 027 |
| Equivalence with the resynthesized 1.2 RTL without copied cones, rtl check against the 1.2 RTL | Both pass, and no cone was copied; synthesis of the 1.2 RTL builds unchanged logic otherwise than ECO 1's (sizes, and an unread scheduler register), which the proof does not need to match | runs 024 and 027 |
| Every path group within 50 ps of release 1.1, `m_llr_ready` included | All 28 groups within 50 ps or better: setup +0.643 ns, hold +0.115 ns, `m_llr_ready` +3.595 ns against +3.599 ns (`make eco2-check-timing`) | runs 024 and 027 |
| DRC, LVS, antenna clean, no cell placed | All pass; the router cured antennas in metal (0 violations after routing) | runs 024 and 027 |
| Only met1 to met4 and their vias changed | `make eco2-metal-check`: 470,311 cells in place, every other layer as in release 1.1 | runs 024 and 027 |
| Release 1.1's own checks on the 1.2 layout | All pass: floorplan, clocks, scan shift, four-state reset, latency 8 cycles, kits comparison (22,788 cycles), density, abstract, `m_llr_ready` fan-out | runs 024 and 027 |
| IHP reference from the 1.2 RTL | 11 sign-off checks pass (28 of 30 and 20 of 20 mutants), the early run and `make time-ihp` (+4.257 ns setup, +0.051 ns hold) | runs 024 and 027 |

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
  straight from its pin (+1.0 ns at ss_100C_1v60, the least of all port
  paths). Release 1.1 (ECO 1) takes it off that logic.
- ECO 1 misses one of its own timing targets: the clock gates' enables
  have +1.228 ns (the scheduler's gate) against release 1.0's +2.012 ns for
  that group, where the target allows 50 ps. The scheduler's gate now opens
  on the ECO's wake term, whose path from an open-entry flag runs through
  22 cells, 16 of them new; the combiner's gate has +1.440 ns. Gate by gate,
  release 1.0 had +1.720 ns at the scheduler's gate (from `m_llr_ready`)
  and +2.012 ns at the combiner's. Holding the enables in repair (run 019)
  reached only +1.821 ns. The sign-off passes; the miss stands in
  `signoff/pending`.
- The ECO stage copies the cone of `u_solver.prod_high` whole from the new
  synthesis (`ECO_COPY` in `flow/eco.mk`), although the ECO does not change
  the solver: the sign-off's proof could not decide 13 of its bits against
  the release's multiplier, which synthesis of the patched RTL builds
  otherwise. A later ECO on a block whose unchanged logic synthesis
  rebuilds may need such a list too.
- The incremental router routes some release nets again round the new
  logic, although their pins did not change (23 to 36 nets grew by 50 um or
  more in rounds 10 and 11); the stage repairs slew and load on the new
  routes, and the sign-off's timing passes, but those nets' wires differ
  from release 1.0's.
- ECO 2's patch had to go in upstream of the read data register: the
  nearest spare groups stand 130 to 200 um from it, and the gates that drive
  its D inputs are mostly of drive strength 1, which a multiplexer on each D
  input overloaded (round 1 of run 024, 28 pins over the slew limit). The
  patch tool now estimates slews from the Liberty tables and a wire of
  0.22 fF/um, which ran 15 to 20% above the sign-off's on the nets of run
  024; a later change near weak logic may still need a round more. A
  denser spare grid round the register file would leave more room.
- The spare-cell patch tool's placement is greedy, and it refuses a change
  whose gates find no free spare in reach although a different assignment
  might exist. It reads the layout's nets by function, so a change whose
  logic the layout has nowhere near the spares needs more gates.
- The sign-off's own mutant draw on the 1.2 level holds no mutant in the
  revision logic; `make eco2-mutants` covers it with every mutant of the 12
  new lines (16, all caught).
- `make signoff` runs at most two sky130 levels' sign-off side by side,
  since each sign-off process holds up to 12 GB: with three, the OOM killer
  stopped one (run 026). Even with two, run 027 used up to 42.5 GB of the
  machine's 47 GB, so a machine with less memory needs `make -j1 signoff`
  or a smaller `SIGNOFF_JOBS`, which we have not tried.
- The sign-off's frozen check cannot read the release database (its reader
  takes an older schema), so it starts from the release's final DEF, which
  the ECO stage keeps beside the database.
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
| `make eco-metal-trial`, `make eco-metal-check`, `make eco-metal-check-bad`, `make eco-metal-equivalence` | The metal-only trial on the ECO layout (spare cells only; in no release), the check that only met1 to met4 and their vias changed, that check on a layout that added cells, and the trial's proof against its RTL |
| `make eco2-patch`, `make eco2-patch-trial`, `make eco2-patch-bad` | The metal-only patch on the ECO layout's spare cells, mapped by `scripts/spare_patch.py`: release 1.2's revision register and the 'RCD2' trial change, and three changes it must refuse (a new register, a latch, more spares than stand within reach) |
| `make eco2-patch-equivalence`, `make eco2-patch-trial-equivalence`, `make eco2-patch-equivalence-bad` | Each patched netlist proved against its RTL before routing, and the proof on a copy with one revision bit on the wrong tie pin |
| `make eco2`, `make eco2-metal-check` | ECO 2 to GDS: the patch tool's patch wired up by the metal-only stage on a copy of the ECO 1 database (flow variant `eco2`), and the check that only met1 to met4 and their vias changed |
| `make eco2-bench`, `make eco2-bench-release`, `make eco2-ports`, `make eco2-mutants` | The 1.2 bench on the 1.2 RTL, the same on the 1.1 RTL (the revision run must fail there), every port in every cycle against 1.1, and every mutant of the revision logic |
| `make eco2-bump-trial`, `make eco2-bump-equivalence` | A metal revision on the 1.2 layout in no release (`REVISION` reads `0x22`), its layer check and its proof |
| `make picture-eco`, `make eco-spare-reach` | `doc/figures/eco.png` (what the ECO changed); how far the farthest cell lies from a spare group |
| `make views` | Hand-off views in `build/views/` from the 1.2 database: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode, scan order, and the IHP netlist with its SDC |
| `make check-floorplan`, `make check-clocks`, `make check-abstract` | Floorplan and scan targets, clock skew and SRAM capture lag, the LEF abstract's free notch |
| `make check-scan`, `make check-reset-x`, `make compare-kits`, `make check-latency` | Scan shift, four-state reset, IHP against sky130 LLR stream, read-to-LLR latency |
| `make check-density`, `make scan-order` | Metal density by the kit's density deck, the scan chains in shift order |
| `make time-ihp` | Timing of the IHP reference netlist before layout |
| `make early` | Early sign-off of both levels |
| `make equivalence` | Equivalence of the placed netlist with the RTL |
| `make -j3 signoff` | Every level from a clean checkout: release 1.0 to GDS, ECO 1 and ECO 2 on it, the sign-off of the three sky130 levels and the IHP level, and the project's own checks on the 1.2 layout. At most two sky130 levels' sign-off run side by side (each holds up to 12 GB): 1.2's waits for release 1.0's, the own checks for release 1.1's, and `eco2-check-timing` comes last. About 2.5 hours on this machine |
| `make worst-paths SIGNOFF_OUT=...` | The worst paths and the groups at risk of a sign-off run, for its record |
| `make picture-units`, `make picture` | `doc/figures/units.png` (cells by unit), `doc/figures/layout.png` (the routed GDS) |

Every check of our own has a `-bad` target that passes only when the check
fails on a bad input (*Maelstrom-RCD checks beside sign-off*).

The project needs the machine's `signoff` command (the sign-off; its
configurations are `signoff/maelstrom_rcd.toml` for release 1.0,
`signoff/maelstrom_rcd_eco.toml` for the layout after ECO 1 (release 1.1),
`signoff/maelstrom_rcd_eco2.toml` for the layout after ECO 2 (release 1.2)
and `signoff/maelstrom_rcd_ihp.toml`), OpenROAD-flow-scripts at `$FLOW_HOME`, the
sky130A and ihp-sg13g2 kits at `$PDK_ROOT`, Verilator, Yosys, KLayout with
its Python module at `$PYTHON_EXE`, Python 3 with NumPy and pytest, and
Debian's rumur for `make model`. The synthesis, placement and routing,
simulation and equivalence tools, with their versions and the step each
runs, are listed in `tools/README.rst`. The build folder is `build/`.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | The RTL of release 1.0, one module per file, with the kit wrappers in `rtl/sky130/` and `rtl/ihp/` |
| `eco/` | ECO 1 as patches to the RTL and the testbench, applied by make to a copy under `build/eco/`; `eco/eco2/` holds ECO 2's patches, applied on top of them under `build/eco2/`, and the metal revision trial in `eco/eco2/bump/`; `eco/metal_trial/` holds run 023's trial change and its hand-written patch (in no release) |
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
