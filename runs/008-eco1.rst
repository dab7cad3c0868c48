Runs 008 to 016: ECO 1 on the release 1.0 database
===================================================

ECO 1 takes ``m_llr_ready`` off the LLR stage's arithmetic (*Maelstrom-RCD
design plan*, ECO 1). Each round applied the patches of ``eco/`` to a copy
of the checkout, synthesized it, and ran ``make eco`` on the routed release
database of run 007 (same layout as runs 006 and 007). Rounds 1 to 6 were
judged by the sign-off's timing group alone (``signoff run
signoff/maelstrom_rcd_eco.toml --only timing``, 8 to 9 minutes), round 7 by
the whole sign-off, which stopped on a functional error, and round 8 by a
simulation of its netlist against the patched RTL's. An ECO round takes 5 to 15 minutes, most of it in
detailed routing of the changed nets.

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

Round 9 did not route. Rounds 7 and 9, the two rounds whose patches grew
past about 5,000 rerouted nets, both left the router with more than 20,000
violations after four starts, while rounds 1 to 6 and 8 (3,855 to 4,880
nets) closed with none. The next step is to read where those violations
lie, against the new cells' places and the release's congestion, before the
next round; no round of ECO 1 is signed off yet.

What was not run on any round: the sign-off's DRC and LVS decks, power and
IR drop, the frozen check and the record check; ``make eco-check-timing``
on a round after 6; the kits comparison and the clock check after round 7;
and the metal-only mode of the stage.
