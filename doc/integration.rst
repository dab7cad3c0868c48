Maelstrom-RCD integration notes
===============================

The block is delivered as a hard macro for sky130hd. The hub demodulator
places four copies, one per return-link carrier group, each with a turbo
decoder and its interleaver memory in the block's notch. These notes give
what the chip team needs to place, feed, time and test the macro. The ports
and their behaviour are in *Maelstrom-RCD interface specification*, and the
reasons behind the floorplan and budgets in *Maelstrom-RCD design plan*.

Views
-----

``make views`` writes the hand-off views under ``build/views/`` from the
final layout, which is release 1.2's (the ECO 2 database), each file named
after its kit. None of them is committed, so
they always match the commit they were built from.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``maelstrom_rcd_sky130hd.gds``
     - The block with the SRAM macros' layouts merged, pin shapes on the
       pin datatypes
   * - ``maelstrom_rcd_sky130hd.lef``
     - Abstract of the L with the notch left free (LEF abstract, below),
       pins on met1 to met4 and the met5 supply straps
   * - ``maelstrom_rcd_sky130hd_CORNER.lib``
     - One timing view for each of ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95, each written in a session with only that corner loaded
   * - ``maelstrom_rcd_sky130hd_CORNER.spef``
     - Extracted parasitics for each corner
   * - ``maelstrom_rcd_sky130hd.v``
     - The final netlist with scan flops, chains and the clock trees
   * - ``maelstrom_rcd_sky130hd_func.sdc``, ``_shift.sdc``
     - The constraints of each mode
   * - ``maelstrom_rcd_sky130hd_scan_order.txt``
     - Each scan chain's flops in shift order (Scan, below)
   * - ``maelstrom_rcd_ihp_sg13g2.v``
     - The IHP reference netlist, synthesized from the same RTL
   * - ``maelstrom_rcd_ihp_sg13g2_func.sdc``, ``_shift.sdc``
     - The reference's constraints, with the IHP kit's drivers and loads

The SRAM macros have typical views only, which stand for every corner
under a 10% derate in the constraints. These figures rest on them and are
estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - What rests on the typical view
   * - Setup and hold slack of paths into and out of the macros, at every
       corner
     - The macros' clock-to-data delay, setup and hold times
   * - The Liberty views' arcs through the macros' paths
     - The same delays, as seen at the block's ports
   * - Capture-clock lag behind the macros' read clocks
       (``make check-clocks``)
     - The macros' clock pin capacitance
   * - Power (129.8 mW in run 006, of which the macros take 78.8 mW)
     - The macros' Liberty power and the specification's 6 mW per accessed
       macro
   * - Static IR drop (0.34%)
     - The macros' share of the power above

Outline and pins
----------------

The die is an L with its notch at the northeast. The die polygon is (0, 0),
(3220, 0), (3220, 1393), (2147, 1393), (2147, 2090), (0, 2090) in um, and the
core lies 10 um inside it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
   * - ``s_sym_*``
     - West
   * - ``m_llr_*``
     - Notch, south inner edge (y = 1393 um), from the inner corner eastwards
   * - ``s_res_*``
     - Notch, west inner edge (x = 2147 um)
   * - ``ahb_*``, ``hresetn``, ``clk``, ``rst_n``, ``hclk``, ``scan_*``,
       ``test_mode``
     - South, in the slot between banks 0 and 1

Pins on the notch's two inner edges stand 1 um inside the die. The router
takes the notch for an obstruction, and pins flush with its edge gave short
markers in a trial. A top-level wire reaches them from the notch side as
usual.

Every data port is registered next to its pin inside the block, so the
port budgets below hold only the pin's wire and one register. The one
exception is ``m_llr_ready``, which drives the enables of the LLR output
stage straight from its pin. Its path has the least margin of all port
paths (1.0 ns at ss_100C_1v60 in run 006, against its 6.0 ns budget).

LEF abstract
------------

The abstract, ``maelstrom_rcd_sky130hd.lef``, gives the block as a
``CLASS BLOCK`` whose ``SIZE`` is the bounding box of the L. The L itself is
drawn by the obstructions. On every layer that the block uses (nwell, pwell,
li1 and met1 to met5) the OBS section covers the L with rectangles and leaves
the notch empty, so the interleaver memory and the top's wires to the notch
pins can go there. On a layer without pins the cover is just the two
rectangles of the L:

.. code-block:: text

     FOREIGN maelstrom_rcd 0 0 ;
     CLASS BLOCK ;
     SIZE 3220 BY 2090 ;
     ...
     OBS
       LAYER met4 ;
        RECT  0 0 3220 1393 ;
        RECT  0 1393 2147 2090 ;

On a layer with pins the cover is cut open around each pin, by the layer's
widest spacing (0.28 um on met2, 0.4 um on met3, 1.6 um on met5), and from
the pin straight out to the die edge it sits on. ``m_llr_valid`` stands
1 um inside the notch's south edge, and met2 is open above it from
x = 2206.5 to 2207.2 um, up to the notch at y = 1393 um:

.. code-block:: text

     PIN m_llr_valid
       DIRECTION OUTPUT ;
       USE SIGNAL ;
       ...
       PORT
         LAYER met2 ;
           RECT  2206.78 1391.5 2206.92 1392 ;
       END
     END m_llr_valid
     ...
       LAYER met2 ;
        RECT  0 0.78 3220 1391.22 ;
        RECT  0 1391.22 2206.5 1393 ;
        RECT  2207.2 1391.22 2210.64 1393 ;

The met5 supply straps are opened in the same way, together with their ends
at the west edge, the east edge and the notch's west edge.

LEF also has a polygon on an OVERLAP layer for the outline of a rectilinear
block, and we left it out. The sky130 technology LEF defines no OVERLAP
layer, and in a trial OpenROAD's reader warned (ODB-0176) and, with the
polygon ahead of the other layers, kept none of the block's obstructions. A
tool that knows the block's footprint only from ``SIZE`` will therefore see
the memory in the notch as an overlap.

``make views`` takes the layout tool's own abstract, which obstructs every
layer over the whole box, notch included, and redraws its OBS section from
the die area of the final DEF. ``make check-abstract`` fails when:

- an obstruction or a pin shape enters the notch,
- a pin within 15 um of a notch edge has an obstruction between it and that
  edge on its own layer, or within the layer's spacing of that lane,
- an ``m_llr_`` or ``s_res_`` pin is not on a notch edge,
- the cover has an opening that is not a pin's cut-out, or
- ``SIZE`` or the die differs from the floorplan in the flow settings.

``make check-abstract-bad`` runs the check on the tool's abstract and on a
copy of ours with ``m_llr_valid`` covered again, and passes only when both
fail.

Clocks and resets
-----------------

``clk`` runs at 75 MHz and ``hclk`` at 50 MHz, asynchronous to each other.
Both run at 25 MHz in scan shift. The mean clock arrival at the block's
registers, from the clock pins, on the final layout (sign-off, run 006):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` (ns)
     - ``hclk`` (ns)
   * - ss_100C_1v60
     - 3.144
     - 0.924
   * - tt_025C_1v80
     - 1.754
     - 0.493
   * - ff_n40C_1v95
     - 1.185
     - 0.329

Port budgets count from these mean arrivals, so the top balances its own
registers on these ports against them. Inside the block every ``clk`` sink,
the SRAM macros' clock pins included, lies within 0.5 ns of its tree's mean
at every corner (``make check-clocks``).

``rst_n`` asserts asynchronously and is released inside the block through a
two-flop synchronizer. ``hresetn`` is the AHB-Lite reset and is timed as an
AHB input.

The turbo decoder must be in reset whenever ``rst_n`` is low, and it must
drop every job it holds, including a job whose LLR beats arrived only in
part. A core reset restarts the tag generations, so a result of a job from
before the reset could otherwise be taken by a new job with the same tag.
The decoder may leave reset at any time after ``rst_n`` rises, since the
block holds ``m_llr_valid`` low until its own reset synchronizer releases
the core and then waits on ``m_llr_ready``. ``hresetn`` has no bearing on
the decoder.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func``
     - ``shift``
   * - ``s_sym_*``
     - 5.3 ns of 13.333 ns, in and out
     - 40% of 40 ns
   * - ``m_llr_*``, ``s_res_*``
     - 6.0 ns of 13.333 ns, in and out
     - 40% of 40 ns
   * - ``ahb_*``, ``hresetn``
     - 9.0 ns of 20 ns, in and out
     - 40% of 40 ns
   * - ``scan_*``, ``test_mode``
     - 40% of the clock's period
     - 40% of 40 ns

Every input is assumed driven by a ``sky130_fd_sc_hd__buf_2`` and every
output loaded by 10 fF.

Power
-----

The supplies are ``VPWR`` and ``VGND``. The block's met5 straps run east to
west and end on the west edge, the east edge and the notch's west edge,
where the hub's grid must join them. Fed at those ends, the block's own
static drop on the sustained workload is 0.34% of the supply (6.1 mV,
sign-off run 006). The specification's limit of 3% per rail is shared
between the block and the hub's grid, so the hub's grid may drop at most
2.6% at the straps' ends.

The block routes signals on li1 and met1 to met4. Met5 carries the supply
straps only.

SRAM supplies
~~~~~~~~~~~~~

Each SRAM macro has its own supply pins, ``vccd1`` and ``vssd1``. Both are
rings at the macro's edge, with sides on met4 (west and east, running the
macro's full height) and on met3 (north and south). The ``vssd1`` ring lies
outside the ``vccd1`` ring. The flow connects ``vccd1`` to ``VPWR`` and
``vssd1`` to ``VGND`` logically, and a macro grid joins them in metal:
every met5 strap that crosses a macro drops a via stack onto the met4 ring
side of its own net, on both the west and the east side. The standard-cell
grid keeps a 2 um halo clear around each macro. The macros have no other
supply, and the sign-off's grid check found every supply pin on its net,
each net in one piece.

Metal fill and density
~~~~~~~~~~~~~~~~~~~~~~

No metal fill is inserted in the block, and density was not checked by the
sign-off. The kit's main DRC deck, which the sign-off runs, does not code
the density rules (m1.pd to m4.pd). The chip's own fill must bring li1 and
met1 to met5 inside the kit's density window over the block, which the
kit's density deck states as at least 40% free area on li1 and met1 to
met4, and 24% on met5. The SRAM macros come with their own layout and are
left as they are.
``make check-density`` runs the kit's density deck on the final GDS. This
is our own measurement, not part of the sign-off. On the layout of the
release RTL it found no marker and these metal densities over the die's
bounding box:

.. list-table::
   :header-rows: 1

   * - Layer
     - li1
     - met1
     - met2
     - met3
     - met4
     - met5
   * - Metal density
     - 14.4%
     - 20.8%
     - 10.6%
     - 5.8%
     - 10.7%
     - 11.6%

The kit's minimum-density rules are not coded in either deck, and met2 and
met3 are sparse over much of the logic, so the chip's fill will have work
to do there.

Scan
----

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 6 hold the ``clk`` flops and chain 7 the ``hclk`` flops, so no chain mixes
clock domains. No chain ends on the first stage of a synchronizer, and no
chain inverts its data.

.. list-table:: Scan chains of the release 1.0 layout and of the ECO 1 layout
   :header-rows: 1

   * - Chain
     - Clock
     - Release 1.0
     - ECO 1
   * - 0, 1
     - ``clk``
     - 1,071 each
     - 1,070 each
   * - 2 to 5
     - ``clk``
     - 1,071 each
     - 1,071 each
   * - 6
     - ``clk``
     - 1,067
     - 1,070
   * - 7
     - ``hclk``
     - 71
     - 71

The ECO removed 15 flops that synthesis of the patched RTL drops and added
16, each joining the shortest ``clk`` chain next to its nearest flop, so the
order file of the ECO views differs from the release's at those places
only.

To shift, the tester holds ``test_mode`` and ``scan_en`` high and pulses
``clk`` and ``hclk`` together at 25 MHz. ``test_mode`` opens every clock
gate and takes the resets straight from their ports. A full load takes
1,071 shifts, the longest chain, and the shorter chains are padded at their
start. The bit shifted in first ends in the flop next to ``scan_out[i]``.
``make views`` writes each chain's flops in shift order, traced from
``scan_in`` to ``scan_out`` in the final netlist
(``maelstrom_rcd_scan_order.txt``), and ``make check-scan`` shifts a pattern
through every chain of the final netlist in simulation and checks that it
leaves after exactly the chain's length.

ECO 1 and spare cells
---------------------

Release 1.0 was changed once on its routed database (*Maelstrom-RCD design
plan*, ECO 1). ``make eco`` applies the patches of ``eco/`` to a copy of the
RTL and bench, synthesizes the copy, and ``flow/eco.tcl`` brings the
difference into a copy of the release database as the flow variant ``eco``.
The hand-off views come from that database. The stage works as follows:

* ``scripts/eco_patch.py`` compares the two netlists endpoint by endpoint
  (register, clock-gate and memory inputs, output ports). Each endpoint's
  fan-in is simulated on the same random words at the registers, ports and
  memories in both netlists, so sizing, buffering and restructuring by
  synthesis count as no change. The new netlist's gates in front of each
  changed endpoint are copied, except where a net of the database already
  computes the same function from the same registers, which is reused. The
  database's own netlist is simulated on the same words to confirm each
  such net, because layout repair restructured some of the release's
  logic under the old net names. The words come in three parts: even
  ones, ones with one bit in 16 set, and ones with one bit in 16 clear, so
  that a carry or a borrow, which needs a run of equal bits, shows its
  function in a skewed part. A net whose word is still almost constant is
  never reused, since the words cannot tell it from another, and the
  sign-off's proof stands behind the rest.
* Registers that synthesis of the new RTL drops, because no output depends
  on them, are removed from the database and a tie cell drives their
  output net.
* Registers are found by the net that synthesis names after them. New
  registers become scan flops, take the clock of the nearest register of
  their clock (at most two new ones on one clock leaf), and join the
  shortest scan chain of their clock next to its nearest flop.
* Endpoints that take the same new signal and are the only loads of a
  branch of a release buffer tree keep that branch: the input of its first
  buffer moves to the new signal, so the branch keeps its wires. In ECO 1
  that serves 1,079 of the 1,925 changed endpoints through 57 buffer
  inputs.
* Cells that drive nothing afterwards are removed. The new cells and the
  spares are placed with every cell of the release locked, the new gates
  keeping four free sites on each side while they are placed, and repair
  works only on new cells and on nets whose pins changed.
* Once the changed nets have their global routes, repair buffers any net
  that the new routes made break a slew or load limit, release nets
  included, whose drivers stay as they are: the incremental route takes some
  release nets round the new logic.
* The nets whose pins changed lose their wires and are routed again, then
  antennas are repaired and the rows filled.

The sign-off level ``maelstrom_rcd_eco`` holds the ECO layout to the same
limits, with a ``[frozen]`` table that keeps the ports, pins, pin order,
outline and the place of every unchanged cell. The removed cells are its
only exceptions, listed by the stage in
``signoff/maelstrom_rcd_eco_frozen.toml`` (``make eco-frozen``).

Spare cells
~~~~~~~~~~~

Groups of spare gates stand over the standard-cell area, one for every
1,000 cells of a 400 um tile and at least one in every tile that holds a
cell. Each group is named ``spare_N`` and holds two ``inv_2``, two
``nand2_2``, two ``nor2_2``, one ``mux2_2``, one ``a21oi_2`` and one
``buf_4``, with a ``conb_1`` (``spare_N_tie``) whose low output ties every
input of the group (net ``spare_N_low``). The cells carry ``dont_touch``.
There are no spare flops. The ECO layout has 79 groups with 711 gates, and
no standard cell lies more than 340 um from a group's centre in a straight
line, or 462 um along the rows and columns (``make eco-spare-reach``).

A metal-only change is made in two steps. The patch tool
(``scripts/spare_patch.py``, ``make eco2-patch``) compares the synthesis
that the layout took with that of the changed RTL, maps the change onto
the spare kinds, picks the spares and writes the patch. It stops if the
change needs a register, a cell kind that the spares cannot build, or more
spares than stand within 500 um of the logic that they join
(``make eco2-patch-bad`` shows all three). The patched netlist is proved
against the changed RTL before any routing (``make eco2-patch-equivalence``).
The metal-only stage (``flow/eco_metal.tcl``) then wires up the spares,
cuts their inputs from the tie net, and routes only the nets whose pins
changed, on met1 to met4. It adds, moves and removes no cell, and the
router's antenna cure is held to metal bridges, since a diode would take a
filler's place. Such a change may touch met1 to met4 and the vias mcon,
via, via2 and via3. Everything up to li1, and the met5 grid, stays. The
layout routes no signal on li1; a rerouted pin's mcon via may move, but its
li1 pad stays within the cell's own li1 shape, so the li1 mask is
unchanged, which ``make eco2-metal-check`` tests on the merged layer.

Release 1.2 is such a change (ECO 2). It took 23 spares from eight groups
(52 to 54 and 56 to 60): eight ``mux2_2``, five ``nand2_2``, five ``nor2_2``
and five ``buf_4``. The tie nets of those groups now also carry revision
bits.

Revision bits
~~~~~~~~~~~~~

``REVISION`` (``0x018``) is wired on the layout. Each bit is the ``A0``
input of one spare ``mux2_2`` (its select is active low), wired to the
``HI`` or ``LO`` pin of the tie cell of the same group. The multiplexer's
output drives an input of the register file's read logic ahead of the
``rdata`` register, and where that logic inverts, the pin reads the inverse
of the bit. On the release 1.2 layout:

.. list-table::
   :header-rows: 1

   * - Bit
     - Value
     - Multiplexer
     - Tie and pin
     - Multiplexer output goes to
   * - 0
     - 1
     - ``spare_60_mux2_2_7``
     - ``spare_60_tie`` ``LO``
     - ``_42283_/D``
   * - 1
     - 0
     - ``spare_58_mux2_2_7``
     - ``spare_58_tie`` ``HI``
     - ``_42322_/B1``
   * - 2
     - 0
     - ``spare_54_mux2_2_7``
     - ``spare_54_tie`` ``HI``
     - ``_42337_/B1``
   * - 3
     - 0
     - ``spare_56_mux2_2_7``
     - ``spare_56_tie`` ``LO``
     - ``_42344_/C1``
   * - 4
     - 0
     - ``spare_57_mux2_2_7``
     - ``spare_57_tie`` ``LO``
     - ``_42360_/B1``
   * - 5
     - 1
     - ``spare_52_mux2_2_7``
     - ``spare_52_tie`` ``LO``
     - ``_42384_/B1``
   * - 6
     - 0
     - ``spare_53_mux2_2_7``
     - ``spare_53_tie`` ``LO``
     - ``_42396_/B1``
   * - 7
     - 0
     - ``spare_59_mux2_2_7``
     - ``spare_59_tie`` ``LO``
     - ``_42417_/C1``

To change a bit in a later metal revision, move its ``A0`` wire to the
tie's other pin. A pin read from ``HI`` is a net of its own
(``spare_N_tie_hi``). A pin read from ``LO`` hangs on the group's tie net
``spare_N_low``, which also ties the group's unused spares, so the branch
to ``A0`` is cut there and ``A0`` is routed to ``HI``. Either way the
change stays inside one group, on met1 to met4 and their vias. A metal
revision raises bits ``[3:0]``: from ``0x21`` to ``0x22``, bits 0 and 1
change, and in the stage's patch format that is one line for each bit,
naming the multiplexer and its ``A0`` with the other pin, for example
``{spare_60_mux2_2_7 {A0 {tie spare_60_tie HI}}}``
(``eco/eco2/bump/patch.tcl``, ``make eco2-bump-trial``).

IHP reference
-------------

The IHP SG13G2 netlist is synthesized from the same RTL with only the kit
wrappers changed. Its macros and clock cells map to sky130 as follows:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - IHP SG13G2
     - sky130hd
   * - ``rcd_sram_512x32`` (``u_bank{0,1,2}_lo``, ``_hi``)
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``, write on port A, read on port B,
       ``A_DLY`` and ``B_DLY`` tied high
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, write on port 0, read on port 1
   * - ``rcd_sram_256x32`` (``u_chest_ram``, ``u_replica_ram``)
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - ``rcd_clock_gate`` (one per unit, eight in all)
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_4``
   * - ``rcd_sync``, ``rcd_reset_sync``
     - Plain flip-flops of the kit, from the same RTL
     - Plain flip-flops of the kit, from the same RTL

Both kits give a one-cycle read at the wrapper boundary. The sky130 macros
drive read data after the falling edge, so the capture registers sit at the
macros' read edges and their clocks are held within 0.5 ns behind the
macros' read clocks (``make check-clocks``). ``make compare-kits`` runs the
sustained workload on the IHP netlist and on the routed sky130 netlist and
compares their LLR ports in every bit and every cycle.

The IHP netlist in the views is the synthesized one with a buffer tree on
the core reset and hold buffers in front of the memories, added without
placement (*Maelstrom-RCD design plan*, Sign-off levels). Timed without
wires and with ideal clocks, it meets 75 MHz at slow_1p08V_125C with
+4.15 ns of setup slack on ``clk`` and +9.34 ns on ``hclk``, and hold at
fast_1p32V_m40C with +0.05 ns (``make time-ihp``). The memories' fast view
is the kit's only one, at -55 C.
