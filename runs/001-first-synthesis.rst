Run 001: first synthesis of the whole RTL, and the lane count
=============================================================

The first synthesis of the complete RTL at ``LANES`` = 4, at ss_100C_1v60
and 13.333 ns, with registers kept under their RTL names (``make synth``,
``make synth-ihp``, RTL at commit ``b060bc3``), counted by
``scripts/count_cells.py``:

.. list-table::
   :header-rows: 1

   * - Kit
     - Logic cells
     - Buffers
     - Ties
     - Macros
     - All instances
   * - sky130hd
     - 40,082
     - 462
     - 2
     - 8
     - 40,554
   * - ihp-sg13g2
     - 67,263
     - 5,109
     - 2
     - 8
     - 72,382

The plan sets ``LANES`` to the value, two to four, whose count comes nearest
37,000. Four lanes gave 40,082 logic cells, 8% over. The combiner with its
four lanes was about 15,100 cells when synthesized alone, so three lanes
would give about 36,300 and two about 32,500. These two are estimates and
were not synthesized, because the RTL implements four lanes only (three
lanes need the word-to-lane buffer and output packer of the plan).

Three lanes would come nearer 37,000, but a two-replica combine then takes
about 330 cycles, and the specification's limit that sign-off holds
(``bench_combine_cycles`` at most 299) can only be met at four lanes. We
therefore keep ``LANES`` = 4. The count stays well inside the size check (the
specification's bound of 74,000 cells on sky130hd and 104,000 on IHP).

After this run the scheduler's pending entries were changed to hold each job
as a slot mask, which took the scheduler from about 15,900 to 10,300 cells in
a synthesis of its own. The counts of later netlists are in the run table.
