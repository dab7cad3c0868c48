Runs 008 to 020: ECO 1 on the release 1.0 database
===================================================

ECO 1 takes ``m_llr_ready`` off the LLR stage's arithmetic (*Maelstrom-RCD
design plan*, ECO 1). Each round applied the patches of ``eco/`` to a copy
of the checkout, synthesized it, and ran the ECO stage on the routed release
database of run 007 (same layout as runs 006 and 007). Rounds 1 to 6 were
judged by the sign-off's timing group alone (``signoff run
signoff/maelstrom_rcd_eco.toml --only timing``, 8 to 9 minutes), round 7 by
the whole sign-off, which stopped on a functional error, round 8 by a
simulation of its netlist against the patched RTL's, rounds 10 to 12 by the
sign-off's timing and frozen groups and round 11 by the whole sign-off.
Rounds 10 to 12 ran the stage's own script by hand in flow variants of
their own, with the same inputs, thread count and script as ``make eco``
but without the wire-estimate hook that make names (``tools/``), so their
repair saw other wire estimates and their layouts differ from make's in
detail. Runs 021 and 022 built round 12 through make from clean clones
(``021-release-run-cut-off.rst``, ``022-release-1.1.rst``), and run 022's
figures are the ones that count; where this record gives both, it names
them. An
ECO round takes 10 to 25 minutes, most of it in detailed routing of the
changed nets.

Before any layout, ``make eco-ports`` ran all twelve bench runs on the
release RTL and on the patched RTL under the patched bench and found every
port equal in every cycle, after each RTL change below.

Rounds
------

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Run
     - What changed
     - What the sign-off's timing showed
   * - 008
     - First patch (next beat kept as a net, so the load enable is the
       last gate before the output register); new gates placed at the
       centroid of their connections; clock pins on the nearest register's
       leaf
     - Slack passed (+0.535 ns setup, +0.019 ns hold), but the clock slew
       at 17 pins was 261 ps against 150: all 16 new flops had joined one
       leaf. ``m_llr_ready`` +2.576 ns. The leaf's extra load also moved the
       lanes' worst path from +0.645 to +0.535 ns
   * - 009
     - Late tick without the reset term; repair reads ``m_llr_ready``
       2.5 ns late; clock leaf by its buffer's distance; reset, clock and
       scan branches held from repair
     - -1.408 ns from ``u_scheduler.open[23]`` through the scheduler's
       busy terms and the time counter's 21-bit sum. Repair spent itself on
       the tightened ready paths
   * - 010
     - The time counter's next value written as a select between two sums
     - -1.203 ns, the same path: synthesis folded the select back into a
       carry chain. New flops placed by their logic ended 600 um from the
       clock leaf they took (slew 1.16 ns)
   * - 011
     - Both sums kept as nets; the late tick reads only the scheduler's
       input events, since nothing clocked it in the cycle before; new
       registers placed beside the release register that feeds them
     - Setup +0.645 ns, hold +0.007 ns (input registers of ``s_sym_*``
       whose clock leaf took a new flop), ``m_llr_ready`` +2.422 ns.
       Slew on a ``scan_en`` branch 1.08 ns and clock slew 314 ps
   * - 012
     - Each clock leaf, reset branch or ``scan_en`` branch takes at most two
       new loads; registers without a release source placed beside the
       nearest register of their clock
     - The same slews: ``seen_toggle`` still followed ``out_toggle``, which
       had no placed source yet
   * - 013
     - A new register follows only a release register
     - Every timing check passed: setup +0.637 ns, hold +0.121 ns, clocks,
       electrical. Of the ECO's own targets, four missed (below)
   * - (none)
     - Registers that synthesis of the patched RTL drops are removed, and
       every cone that read them comes from the new netlist
     - Not judged: the patch grew to 3,762 gates and 9,990 nets, and the
       router gave up with 33,603 violations after four starts
   * - 014
     - Registers that synthesis drops are removed and a tie drives their
       output net, since no kept logic depends on them; the cones that read
       them stay
     - Whole sign-off, stopped: equiv found 947 registers whose next state
       differs from the resynthesized netlist, and the bench failed on the
       final netlist (gatesim, power's workload). Timing, placement,
       routing, crossings, structure and mutants passed
   * - 015
     - A net of the database is reused only where the database's own
       netlist, simulated on the same words, computes that function under
       that name
     - Routed clean. The final netlist equals the resynthesized one at all
       19,638 endpoints in simulation, and gatesim passes, but equiv finds
       224 registers whose next state differs (below)
   * - 016
     - No reuse of a net whose simulation word is almost constant
     - The patch grew to 1,817 gates and 5,521 nets to route, and the
       router gave up after four starts with 20,449 violations, so the stage
       stopped at extraction (RCX-0577)
   * - 017
     - Round 10: the simulation words come in three parts (even, mostly 0,
       mostly 1), so a borrow is told from other nets and can be reused
       again; endpoints that take one new signal keep the release buffer
       branch that serves only them; new gates keep two free sites each
       side while placed
     - Patch of 1,658 gates, 1,079 endpoints kept on 57 release branches,
       4,892 nets to route; routed clean in 80 router passes (21 minutes).
       Timing passes: setup +0.630 ns, hold +0.121 ns, ``m_llr_ready``
       +3.384 ns. Electrical fails at one release net that the router took
       round the new logic (97 to 318 um, slew 1.08 ns against 0.75), and
       frozen could not open its start database (below)
   * - 018
     - Round 11: four free sites; a repair after global routing buffers
       nets whose new routes break slew or load; removed registers among the
       frozen exceptions; the frozen check starts from the release's DEF
     - Routed clean in 36 passes with 4,040 nets to route. Whole sign-off:
       every check passes but equiv, which leaves 13 bits of
       ``u_solver.prod_high`` undecided (below). Setup +0.643 ns, hold
       +0.120 ns, ``m_llr_ready`` +3.483 ns
   * - 019
     - Trial on round 11: during repair the clock gates' clock pins see
       1.25 ns more setup uncertainty, to hold their enables to 2.0 ns
     - Enables +1.821 ns (from +1.626 ns), but ``m_llr_ready`` fell to
       +3.201 ns; not taken
   * - 020
     - Round 12: the cone of ``u_solver.prod_high`` copied whole from the
       new synthesis (``ECO_COPY`` in ``flow/eco.mk``)
     - Patch of 2,032 gates, 4,937 nets to route, routed clean. Timing,
       frozen and equiv pass: setup +0.645 ns, hold +0.118 ns,
       ``m_llr_ready`` +3.539 ns

Round 6 showed that the worst path from ``m_llr_ready`` (+2.659 ns) ended
at ``u_scheduler.stamp[1][0]``, one of 15 registers that synthesis of the
patched RTL drops because no output depends on them (bit 0 of the odd time
stamps, and ``sibling[7][7]``). The ECO had kept them with their release
logic, which still read the pin. Without them, the worst path from the pin
to the output register had +3.328 ns in the same run. Round 7 removes them
as synthesis does, which makes the patch larger (3,762 gates against
1,498) because every cone that read them is copied.

Round 7: a wrong reuse
----------------------

The ECO stage reuses a net of the database where the new netlist needs a
function that the release netlist already computed under that net's name.
In run 014 that was checked against the release's synthesized netlist only.
Layout repair had rebuilt some cones of the release under the old names
(the resizer reports "rebuilt cones of logic"), so 12 of 345 reused nets
carried another function in the database. The sign-off's equiv check then
found 947 registers with another next state (``scheduler_woke``, one bit
of ``m_llr_data``, the scheduler's ``done`` and ``stamp`` registers and
others), and the bench stopped on the final netlist within its first
script. The same comparison by simulation, our own (``scripts/eco_patch.py``
on the final netlist against the resynthesized one), showed 172 endpoints
that differ.

Round 8 simulates the database's own netlist as well and reuses a net only
where both agree, which left 333 reused nets. Its netlist after the patch,
before repair, equals the resynthesized netlist at all 19,638 endpoints in
the same simulation.

Round 8: a borrow that simulation cannot see
--------------------------------------------

Round 8's layout routed clean, and the sign-off's placement, antenna and
gatesim checks passed, so the bench runs pass on its final netlist. Its
equiv check still found 224 registers whose next state differs from the
resynthesized netlist: bits 14 to 20 of all 32 time stamps, which the
patched RTL writes with ``now - 1``. The borrow into bit 14 is 1 only when
the 14 bits below are 0, one time in 16,384, so in 1,024 random words its
net reads 0 throughout, like any other wide AND of the same bits. The stage
had reused such a net of the database for it. Our simulation compare could
not see the difference for the same reason, which is why the sign-off's
proof stands behind it. Round 9 never reuses a net whose word has fewer than
64 ones or zeros, which copies 1,817 gates and reuses 392 nets.

Rounds 10 to 12: a patch that routes
-----------------------------------

Round 9's violations lay in one place: 80 by 80 um of the scheduler's
region held 187 new gates, where the sweep had freed the rows of the old
done logic, and the router asked for 164% of the tracks there. Two changes
cut the demand. Where several endpoints take the same new signal and are
the only loads of a branch of a release buffer tree (the 32 time stamps'
data and enables), the branch stays and only its first buffer's input moves,
which served 1,079 of 1,925 changed endpoints through 57 buffer inputs. New
gates keep free sites beside them while they are placed, which spread them
over more rows. With two sites round 10 routed clean in 80 passes and took
36 release nets 50 um or more out of their way; with four, round 11 took
36 passes and 23 such nets.

Those detours are the incremental router's: a net around the congestion is
routed again, although its pins did not change. In round 10 one such net,
driven by an ``and2b_1``, grew from 97 to 318 um, and the sign-off's slew
was 1.08 ns against 0.75. From round 11 a repair runs once the changed nets
have their global routes and buffers any net whose route then breaks a slew
or load limit by more than 10%; it added 7 buffers on 6 nets, leaving the
release cells as they were.

The biased words let round 10 reuse borrow and carry nets again, which
round 9 had refused, so the patch fell from 1,817 to 1,658 gates. The
final netlists of rounds 10, 11 and 12 were proved equivalent to the
patched RTL by our own run of the equivalence checker, with the inputs that
``make equivalence`` prepares and the round's netlist in place of the
placed one, before the sign-off.

Frozen and equiv
----------------

The sign-off's frozen check could not open the release database
(``incompatible database schema revision 0.139 > 0.129``): its reader is
older than the layout tool that wrote it. The check also takes a DEF, so
from round 11 the stage keeps the release's final DEF beside the database
and the level's ``[frozen]`` table starts from it. Round 10 had also left
the 15 removed registers out of the exceptions, which the check named.

In round 11 the sign-off's equiv check left 13 bits of
``u_solver.prod_high`` undecided. The ECO does not change the solver, but
synthesis of the patched RTL built the solver's multiplier otherwise than
the release's (374 cells in the register's cone, against 347), and the
proof could not match the release's gates against the new ones. Round 12
copies that register's cone whole from the new synthesis, and equiv then
passes in under four minutes. The copy costs 374 gates and about 900 more
rerouted nets; ``ECO_COPY`` in ``flow/eco.mk`` names the register.

Timing against release 1.0
--------------------------

``make eco-check-timing`` on round 12 found ``m_llr_ready`` at +3.539 ns in
run 020 and +3.599 ns in run 022, and every group within 50 ps of release
1.0 or better but one: the clock gates' enables, +1.160 ns (run 020) and
+1.228 ns (run 022) against +2.012 ns. The worst is the scheduler's gate,
which the ECO opens on its wake term; in run 022 that path runs from an
open-entry flag through 22 cells, 16 of them new (the patch's done logic
and the repair's buffers), to the gate at the clock root. The combiner's
gate has +1.440 ns. Release 1.0's own worst path to the scheduler's gate
started at ``m_llr_ready`` (+1.720 ns), which the sign-off counts in the
port's group, so gate by gate the scheduler's gate lost 0.49 ns and the
combiner's 0.57 ns (``022-release-1.1.rst``). Round 11 had +1.626 ns
there, and recovery 65 ps (``func``) and 97 ps (``shift``) below the
release, from reset nets that the router took round the new logic; round
12 has recovery within 50 ps. Run 019 held the enables to 2.0 ns during
repair and reached +1.821 ns, at a cost of 0.28 ns on ``m_llr_ready``, so
it was not taken. The miss stands in ``signoff/pending``.

Worst paths from ``m_llr_ready``
--------------------------------

At ss_100C_1v60. The sign-off keeps the worst path of each endpoint, so its
reports show a path from the pin only where it is that endpoint's worst;
the rows of run 007 and run 022 also come from OpenSTA run by hand on each
sign-off's database, parasitics, libraries and constraints, with
``report_checks -from m_llr_ready`` over every endpoint.

.. list-table::
   :header-rows: 1

   * - Layout
     - Slack
     - Endpoint
     - Path
   * - Release 1.0 (run 007; run 022 the same)
     - +1.032 ns (sign-off report and by hand)
     - ``u_combiner.m_llr_data[31]`` D
     - Port buffer and 14 cells through the FIFO's count and pointer
       logic to the output mux (a ``buf_6``, ``o21ai``, ``inv``,
       ``nand2``, ``nor3``, ``inv``, a buffer tree of three, then
       ``a22o``, two ``a221o``, ``a221oi``, ``nand2``)
   * - ECO 1, round 12 (run 020)
     - +3.538 ns (sign-off report)
     - ``u_combiner.out_from_fifo`` D
     - Port buffer, 7 cells: the output register's load enable
       (``nor2_4``, ``inv_6``, a ``clkbuf_16`` to its 28 loads) and one
       ``a22o``
   * - ECO 1, round 12 (run 022, release 1.1)
     - +3.599 ns (sign-off report)
     - ``u_combiner.out_toggle`` D
     - The worst of the 3 endpoints whose worst path starts at the pin
   * - ECO 1, round 12 (run 022, release 1.1)
     - +3.561 ns (by hand, every endpoint)
     - ``u_combiner.m_llr_data[13]`` D
     - Port buffer and 7 cells: a ``buf_6``, the output register's load
       enable (``inv_4``, ``nand2_8``), its buffer tree (``buf_2``, two
       ``inv_8`` to 14 loads) and one ``a22o``

In release 1.0 the pin also reached the scheduler's clock gate (+1.720 ns)
and 751 register pins outside the output register; in release 1.1 it
reaches 60 register pins, all of the output register (``make
eco-check-ready``), and no clock gate.

Frozen figures
--------------

From the sign-off's frozen check on round 12, against the release DEF. Run
020: 3,797 cells added, 1,387 removed, none resized, none moved, 8,614 nets
rerouted. Runs 021 and 022, through make: 3,782 cells added (2,032 patch
gates, 16 registers, 790 spare cells and the ties, buffers, diodes and fill
of the round), 1,387 removed (15 registers and the logic that only they or
the old cones read), none resized, none moved, 8,597 nets rerouted. Ports,
pins, pin order and outline are unchanged in each.

Before and after
----------------

Release 1.0 is run 007; release 1.1 is run 022 (the level
``maelstrom_rcd_eco``). Figures are the sign-off's unless the row names a
check of ours.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, run 007
     - Release 1.1, run 022
   * - Sign-off verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks (frozen added)
   * - Setup slack, ss_100C_1v60
     - +0.645 ns
     - +0.643 ns
   * - Hold slack, ff_n40C_1v95
     - +0.117 ns
     - +0.115 ns
   * - Worst setup from ``m_llr_ready``
     - +1.032 ns
     - +3.599 ns (sign-off report), +3.561 ns (by hand, every endpoint)
   * - Clock-gate enables (``make eco-check-timing``)
     - +2.012 ns
     - +1.228 ns (the listed miss)
   * - ``synth_cells``, logic cells, registers
     - 40,596; 40,150; 7,564
     - 40,832; 40,372; 7,565
   * - Placed cells, cell area
     - 53,446; 591,382 um2
     - 55,846; 606,399 um2 (+2.5%)
   * - Wire, vias
     - 3,304,224 um; 470,558
     - 3,458,963 um (+4.7%); 499,913
   * - Power (workload, tt_025C_1v80), drop
     - 129.8 mW, 0.34%
     - 130.0 mW, 0.34%
   * - Clock skew, port skew
     - 0.283 ns, 0.095 ns
     - 0.327 ns, 0.167 ns
   * - Bench, coverage
     - 12 runs, 287 cycles; 99.8% lines, 98.65% branches
     - 12 runs, 287 cycles; 99.8% lines, 98.65% branches
   * - Mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20 (drawn from the patched RTL)
   * - Scan (``check-scan``)
     - 8 chains, 7,564 flops
     - 8 chains, 7,565 flops
   * - Read-to-LLR latency, kits comparison
     - 8 cycles; 22,788 cycles equal
     - 8 cycles; 22,788 cycles equal
   * - Spare cells
     - none
     - 79 groups, 711 gates; farthest cell 340 um
   * - IHP reference timing (``make time-ihp``)
     - +4.152 ns (``clk``), +9.336 ns (``hclk``), hold +0.051 ns
     - +4.521 ns (``clk``), +9.388 ns (``hclk``), hold +0.051 ns

What was not run on round 12: the metal-only mode of the stage.
