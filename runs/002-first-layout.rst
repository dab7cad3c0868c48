Run 002: first layout of the whole RTL, to GDS
==============================================

The RTL of commit ``3102bb2`` through synthesis, floorplan, placement, clock
tree, global and detailed routing and the final layout, on the first
outline (box 3220 x 2000 um, notch 1073 x 667 um), with 8 threads. The flow
had been brought up beforehand on a stand-in netlist of the same size, which
was never committed; that trial found the SRAM capture-lag problem below.

Before and after
----------------

Slack from the flow's own timing, two corners in one session:

.. list-table::
   :header-rows: 1

   * - ns
     - Placed
     - Tree
     - Global route
     - Routed
   * - ss_100C_1v60 setup WNS
     - +0.285
     - +0.124
     - +0.495
     - +0.995
   * - ss_100C_1v60 hold WNS
     - -0.291
     - +0.330
     - +0.341
     - +0.171
   * - ff_n40C_1v95 hold WNS
     - -0.087
     - +0.141
     - +0.151
     - +0.006

Placed setup with the kit's slow extraction rules in place of the flow's
estimate was -0.300 ns, inside the target of -0.67 ns (5% of the period).
The worst placed paths were all in the scheduler, from the issue and open
flags through a full adder and a compare to the job's slot registers:

.. code-block:: none

   u_scheduler.issued[2]  -> u_scheduler.job_slot1[1]   -0.300 ns
   u_scheduler.open[24]   -> u_scheduler.job_slot1[0]   -0.294 ns

Repair after the tree closed them, so no RTL change was made for timing.
Global route had no overflow, detailed route 0 violations, and the antenna
check 0 nets. Utilization was 48.7% of the L after repair. The whole flow
took about 2.5 minutes.

SRAM capture lag
----------------

On the stand-in trial the tree clocked the memories 0.3 to 0.45 ns ahead of
their capture registers once the wires were extracted, and the capture-lag
check of review row S3 failed at 0.608 ns (``u_store.u_chest_ram``). The
tree step's estimates now follow the kit's slow extraction rules, and after
the tree a buffer is put in front of each memory's read clock pin until it
no longer leads its capture registers (14 buffers on this layout). The worst
lag on this layout was 0.278 ns at ss_100C_1v60 (limit 0.5 ns).

Not checked in this run: sign-off's own timing, DRC, LVS and drop, which
came in run 003.
