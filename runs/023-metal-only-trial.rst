Run 023: a metal-only trial on the ECO 1 layout
================================================

The ECO stage's metal-only mode (``RCD_ECO_METAL_ONLY=1``) had been written
for ECO 1 but never run. This run tries it on one small change made after
release 1.1, on the ECO 1 layout of commit ``d1675fc`` rebuilt in the work
checkout (its DEF byte for byte equal to run 022's), with the flow scripts
of the commit that records this run (``make eco-metal-trial``). The change
is a trial only: it is in no release, and the specification's ID word stays
'RCD1'.

The change
----------

The register file's ID word reads 'RCD2' (``32'h52434432``) in place of
'RCD1' (``eco/metal_trial/rtl.patch``): bit 0 goes from 1 to 0 and bit 1
from 0 to 1 when word 0 is read. The patch tool's own patch (run by hand) between the
ECO 1 netlist and a synthesis of the changed RTL had 219 cells of 53 kinds,
9 changed endpoints, 7 of them in the solver, whose logic synthesis had
built otherwise, and one new register of the scheduler that synthesis had
merged before; no spare mix could take that, and a metal-only change adds
no register. The patch that ran
(``eco/metal_trial/patch.tcl``) is written by hand in the spares' kinds: 13
gates (five ``nor2_2`` and three ``nand2_2`` decoding ``req_addr[11:2] ==
0`` with the register file's take term, two more ``nor2_2``, one ``inv_2``,
and one ``mux2_2`` in front of each of the two register inputs, one tied
low and one tied high through their groups' tie cells).

What the stage did
------------------

.. code-block:: none

   eco: patch: 13 cells, 2 endpoints, 0 new or replaced registers, 0 removed
   eco: swept: 0 cells that drove nothing
   eco: cells changed in size or place: 0; nets to route: 34
   eco: unchanged cells moved by antenna repair: 0
   eco: routed, extracted    setup   0.530 ns, hold   0.132 ns, worst path from m_llr_ready 3.532 ns

The router ended with no violation and cured the antenna violations of the
new wires with one metal bridge and no diode; the antenna check after it
found no violation (its log excerpt is not kept here).

The 13 gates came from spares of seven groups (``spare_14``, ``_28``,
``_29``, ``_31``, ``_33``, ``_34`` and ``_51``), each cut from its group's
tie net. The 34 rerouted nets are the patch's own nets, the two register
inputs, the address and take nets that the gates read, the tie nets of the
seven groups and one tie's high output. The stage's slack lines come from
its own estimates and extraction, not from the sign-off, which was not run
on this layout.

Three faults of the stage showed on the way and are fixed in
``flow/eco.tcl``:

- The database refuses to disconnect or connect a pin of a ``dont_touch``
  cell or net, and every spare and its tie net carry it. The
  stage now lifts the hold on the spare it takes and, for the moment of the
  change, on the tie net.
- A spare for a gate whose inputs are all nets of the patch had no place to
  be near ("reaches no placed cell"). Such a net now counts where the spare
  that drives it stands.
- The stage's leaf-pin step read a list of new cells that only the
  base-layer mode builds.

The first complete try routed clean, but ``make eco-metal-check`` failed
it: the router's own antenna cure had put a diode in place of a filler
(``ANTENNA_85`` for ``FILLER_242_3171``), which changes the layers below
met1. The mode now asks the router, through a hook in ``tools/``, to cure
antennas with metal bridges only; the run above inserted one bridge and no
diode, and left no antenna violation.

Checks
------

.. code-block:: none

   check-metal-only: PASS, 470311 cells in place and unchanged, only met1 to met4 and their vias differ

``make eco-metal-equivalence`` ended EQUIVALENT, with ``scan_en`` held low
and both resets low at the start, as ``make equivalence`` runs
(``tools/README.rst``).

``make eco-metal-check`` compares the trial's DEF and GDS with the ECO 1
layout's: the same die, ports and cells (470,311 components with fill,
each with the same master, place and orientation), the same placed-cell
instances and cell definitions in the GDS, and, on every layer but met1 to
met4 and the vias mcon to via3, the same merged shapes. li1 counts as
frozen: the rerouted nets moved some pin-access vias, whose li1 pads all lie
within the cells' own li1 shapes, so the merged li1 is the same. The same
check fails on release 1.0 against ECO 1 (``make eco-metal-check-bad``),
which added and removed cells. ``make eco-metal-equivalence`` proves the
trial's final netlist equal to the trial's RTL with the job of ``make
equivalence``.

Not run
-------

The sign-off on the trial's layout (it is no level of the project), the
bench on its netlist, and a change that needs a spare flop, which the
groups do not hold. The patch was mapped onto the spares by hand; the patch
tool does not do that.
