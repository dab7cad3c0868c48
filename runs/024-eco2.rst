Run 024: ECO 2, the revision register in metal only
===================================================

ECO 2 adds ``REVISION`` (``0x018``, ``0x21``) to the ECO 1 layout of
release 1.1 without touching a cell (*Maelstrom-RCD design plan*, ECO 2).
The RTL and bench changes are ``eco/eco2/``; the patch comes from the
spare-cell patch tool, and ``flow/eco_metal.tcl`` wires it up on a copy of
the ECO 1 database as the flow variant ``eco2``. It took three layout
rounds, each a few minutes from the ECO 1 database to GDS.

Before any patch
----------------

The sign-off's equiv check on the ECO 1 layout against the first synthesis
of the 1.2 RTL (review row M2) differed in ``u_regfile.rdata[0]`` and
``rdata[5]`` only, the set bits of ``0x21``. Every other register was
proved, and the seven unread scheduler registers that the fresh synthesis
keeps and ECO 1's dropped were only noted as without a partner:

.. code-block:: none

   FAIL  equiv        5 of 6 items passed, 154 s
           fail registers: 2 of 7565 registers' next states differ from the synthesised netlist: u_regfile.rdata[0], u_regfile.rdata[5]
           note: 7 registers of the synthesised netlist have no partner: u_scheduler.sibling[7][7], u_scheduler.stamp[11][0], ...

So no change of synthesis was needed for the proof.

Round 1: a multiplexer on each D input
--------------------------------------

The first patch put one ``mux2_2`` on the D input of each of ``rdata[7:0]``,
selected by ``take & ~req_write & word == 6``, which five spare gates built
from the layout's own partial decodes: 13 spares of groups 52 to 59. The
sign-off's equiv and frozen checks passed on it, and electrical failed:

.. code-block:: none

   fail slew/func/ss_100C_1v60: 28 pins over; worst spare_59_mux2_2_7/S 2.373 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_53_nor2_2_5/Y 139.1 fF (at most 86.07)

The select net ran from one ``nor2_2`` to eight multiplexers in two rows of
groups 345 um apart, and six D nets, driven by ``nand4_1``, ``nand3_1``,
``or2_0`` and ``buf_1`` cells beside the registers, now ran 170 to 300 um out
to the spares (0.78 to 1.38 ns). The nearest spare groups stand 130 to 200 um
from the registers, so no choice of spares could mend the D nets.

The patch tool gained a slew estimate from the slow Liberty's tables (wire
0.22 fF/um, which the five detoured nets of this round fit at 0.18 to 0.23),
a search for the multiplexer's place upstream of D, and spare ``buf_4``
buffers on new nets. Putting REVISION into the AHB slave's read data
register instead, whose D nets are driven by the crossing's ``inv_4`` and
``buf_4`` repeaters, was tried with the tool and dropped: its select needs
``req_write`` and all ten address bits near the spares, whose only copies
lie 300 to 800 um apart, and no patch of fewer than 26 spares kept every
estimate in the limit. The register stays in the register file, as planned.

Round 2: multiplexers upstream, select buffered
-----------------------------------------------

18 spares (8 ``mux2_2``, 2 ``nand2_2``, 3 ``nor2_2``, 5 ``buf_4``). Seven of
the eight multiplexers went in on an input of the gate that drives D or
one before it. The sign-off, stopped after 21 checks to start round 3,
passed everything but electrical:

.. code-block:: none

   fail slew/func/ss_100C_1v60: 7 pins over; worst spare_53_mux2_2_7/A0 0.8899 ns (at most 0.75), rebuffer9402/X 0.8898 ns

Two nets were left: ``net9402`` (a ``buf_1``), which the tool had chosen for
bit 1 with the nearest free multiplexer in mind and then placed at
another, and ``_05492_`` (an ``or4b_1`` partial decode, 0.78 ns). The tool
now places each multiplexer at the spare that its choice counted on, and
reuses a layout net only where its driver can reach the nearest spare.

Round 3: the layout of release 1.2
----------------------------------

23 spares of groups 52 to 54 and 56 to 60: 8 ``mux2_2``, 5 ``nand2_2``, 5
``nor2_2`` and 5 ``buf_4``. The select (``~revision_read``, active low) is
built from ``req_addr`` copies and the register file's ``take`` logic and
reaches the multiplexers through a tree of five buffers. The tool's own
lines:

.. code-block:: none

   endpoints changed: 21
   endpoints patched: 8
   spare gates: 23
   spare-patch: note, net _05503_ has an estimated slew of 0.75 ns, over 0.6 ns
   spare-patch: note, net net1926 has an estimated slew of 0.74 ns, over 0.6 ns
   spare-patch: note, net net1939 has an estimated slew of 0.72 ns, over 0.6 ns
   spare-patch: PASS, 23 spare gates for 8 endpoints

The estimates run 15 to 20% above the sign-off's slews, and the three nets
noted passed it. The stage's lines:

.. code-block:: none

   start                setup   0.642 ns, hold   0.115 ns, worst path from m_llr_ready 3.555 ns
   patch: 23 spare cells, 8 endpoint pins
   nets to route: 52
   antenna violations after routing: 0
   cells added, removed, moved or resized: 0
   routed, extracted    setup   0.642 ns, hold   0.115 ns, worst path from m_llr_ready 3.555 ns

``make eco2-patch-equivalence`` proved the patched netlist equal to the 1.2
RTL before routing (EQUIVALENT, exit 0), and ``make eco2-metal-check`` found
every cell in place and only met1 to met4 and their vias changed
(``check-metal-only: PASS, 470311 cells in place and unchanged``).

The level's sign-off on round 3 (``signoff run
signoff/maelstrom_rcd_eco2.toml -j 8``, 73 minutes) passed 30 checks and
failed only ``record``, since ``runs/signoff.csv`` had no row for the new
level yet:

.. code-block:: none

   PASS  electrical   19 of 19 items passed, 521 s
   PASS  slack        48 of 48 items passed, 539 s
   PASS  equiv        6 of 6 items passed, 852 s
   PASS  frozen       5 of 5 items passed, 983 s
   PASS  lvs          11 of 11 items passed, 2845 s
   PASS  rtl          7 of 7 items passed, 3697 s
   PASS  drc          3 of 3 items passed, 4173 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for maelstrom_rcd_eco2: run once with --record, and commit it
   SIGNOFF FAIL maelstrom_rcd_eco2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The figures were then recorded from a run of the checks that give them
(``--only bench,size,placement,routing,power,timing --record``), and the
whole sign-off was run again (69 minutes):

.. code-block:: none

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS maelstrom_rcd_eco2: 31 passed; not applicable: rebuilt, levels, faults

Its verdict lines and worst setup path are in ``024-excerpts/eco2/``,
written by ``scripts/report_excerpts.py``.

The frozen check against the release 1.1 DEF: 0 cells added, removed,
resized or moved, 55 nets rerouted, and ports, pins, pin order, outline
and base layers unchanged. The figures against run 022:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.1 (run 022)
     - Release 1.2 (run 024)
   * - Setup slack, ss_100C_1v60
     - +0.643 ns
     - +0.643 ns
   * - Hold slack, ff_n40C_1v95
     - +0.115 ns
     - +0.115 ns
   * - Worst setup path from ``m_llr_ready``
     - +3.599 ns
     - +3.595 ns
   * - ``synth_cells`` (resynthesized RTL)
     - 40,832
     - 40,892
   * - Placed cells, cell area
     - 55,846, 606,399 um2
     - 55,846, 606,399 um2
   * - Wire, vias
     - 3,458,963 um, 499,913
     - 3,465,607 um, 500,290
   * - Power, drop
     - 130.0 mW, 0.34%
     - 130.0 mW, 0.34%
   * - Clock skew
     - 0.327 ns
     - 0.328 ns
   * - Lines, branches, mutants
     - 99.8%, 98.65%, 28 of 30 and 20 of 20
     - 99.8%, 98.67%, 28 of 30 and 20 of 20

``make eco2-check-timing`` found every one of the 28 path groups within
50 ps of run 022 or better, ``m_llr_ready`` at +3.595 ns against +3.599 ns,
and the gates' enables at +1.227 ns against +1.228 ns. Release 1.1's own
checks all pass on the 1.2 layout. The first run of ``eco2-check-scan``
failed (3 of 8 chains) because its target read release 1.0's chain report;
with ECO 1's report, which a metal-only change leaves valid, all 8 chains
of 7,565 flops return their patterns after exactly their lengths. The IHP
level, synthesized from the 1.2 RTL, passed its 11 checks (28 of 30 and 20
of 20 mutants), its early run and ``make time-ihp`` (setup +4.257 ns on
``clk`` and +9.126 ns on ``hclk``, hold +0.051 ns and +0.053 ns), and
``make eco2-compare-kits`` found the LLR ports equal in all 22,788 cycles.

Run 025: a metal revision
-------------------------

To show that every bit can be set in metal, a hand-written patch on the 1.2
layout moves the tie inputs of bits 0 and 1 to the other pins of their own
groups' ties, so that ``REVISION`` reads ``0x22`` (``eco/eco2/bump/``, in no
release). The stage touched 4 nets (the net that bit 1 left, on the ``HI``
pin of ``spare_58_tie``, keeps its driver alone), the layout keeps every cell and every
layer below met1 (``check-metal-only: PASS``), and the netlist is
equivalent to the RTL with ``REVISION_VALUE`` ``8'h22``
(``make eco2-bump-equivalence``, EQUIVALENT). The sign-off was not run on
it.


The patch tool on other changes
-------------------------------

On run 023's trial change (the ID word read as 'RCD2') the tool gives 3
spares (one ``nor2_2``, two ``mux2_2``) against the 13 written by hand, and
the trial's patched netlist is equivalent to its RTL
(``make eco2-patch-trial-equivalence``). It refuses the three changes of
``make eco2-patch-bad``, each with its reason:

.. code-block:: none

   spare-patch: FAIL, the patch needs a register, scheduler_woke (sky130_fd_sc_hd__dfstp_1), which the layout lacks
   spare-patch: FAIL, the patch needs a latch, revision_held (sky130_fd_sc_hd__dlxtp_1), a kind that the spares cannot build
   spare-patch: FAIL, the patch needs more inv_2 spares than stand within 500 um of the logic they join (48 needed, 127 free in the layout, none in reach of eco2_u_regfile_counter_9_27_d)

The first is ECO 1's own change on the release 1.0 layout, the second the
1.2 change with bit 0 held in a latch, the third the 1.2 change with every
counter's input inverted. ``make eco2-patch-equivalence-bad``, the proof of
the 1.2 patch with bit 1 wired to the other pin of its tie, gave
NOT-EQUIVALENT at ``ahb_hrdata[1]`` (on round 1's patch).

Bench and ports
---------------

On the 1.2 RTL all twelve runs of the 1.2 bench pass; on the 1.1 RTL eleven
pass and ``revision`` stops at its first read of ``0x018``:

.. code-block:: none

   BENCH FAIL [revision] 3891.6 ns, cycle 292, step 1, script word 18: AHB read of 018 gave 00000000, expected 00000021

``make eco2-ports``: ``compare-ports: PASS, 12 runs equal in every port and
cycle but for the reads allowed``; the ``revision`` run differs in
``ahb_hrdata`` in 1,533 of its 6,638 cycles, each while the port holds the
word of a read of ``0x018``. ``make eco2-ports-bad`` caught the seeded
fault (``0x01C`` decoded as ``REVISION`` too). ``make eco2-mutants`` caught
all 16 mutants of the revision logic (every value bit inverted, four bits
of the word address, the write guard inverted and lost, the read width, the
tie pins swapped), and ``make eco2-mutants-bad`` saw a harmless change
survive.

Not checked
-----------

The sign-off's own mutant draw (30 over all modules and 20 in control
logic) holds no mutant in the revision logic; our own draw above covers
it. No top-level route into the block was tried. The figures of the SRAM
macros stay estimates, as in releases 1.0 and 1.1.
