Closure by class (W1 to W6)
===========================

The first whole sign-off run (W1 on R1) failed on hold, slew, IR drop and the clock caps; the fifth (W6 on R5)
passed every check. Each class below gives the figure before and after, the cause found and the fix, with the
runs and commits; the run records named hold the detail.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Class
     - Before (W1 on R1)
     - After (W6 on R5)
     - Cause and fix
   * - Clock tree
     - insertion 392.5 ps, skew 99.7 ps (own report)
     - 208.6 to 254.6 ps, skew 46.0 ps; clock pin slew 52.6 ps at SS
     - The stock tree hung the macros on leaf nets as the latest sinks, behind delay buffers. The clock-tree
       stage builds its own balanced tree: a buffered H-tree from the centre, one buffer and one wire for
       each branch, leaf buffers at the macros' clock pins (T10, 3932300; on the second pass T11 and R2,
       b507dbe; ``clock_tree.rst``, ``second_pass.rst``).
   * - Setup (func at SS, shift)
     - +20.3 ps; shift +2,715.8 ps
     - +7.2 ps; shift +2,753.5 ps
     - Met from W1 on. Repair before routing keeps a margin so that routing and extraction do not turn it
       negative; the histogram bin loop and the covariance accumulators stay single-cycle, with no exception.
   * - Hold (FF and SS, both modes)
     - -6.0 ps at FF on 55 endpoints, all scan links
     - +3.7 ps at FF, +23.0 ps at SS, in both modes
     - Scan links between flops on different leaves, and the routed wires added to them after repair. The
       H-tree cut the unshared clock path (W2: -5.8 ps on 12); hold repair in shift mode on the global routes
       (R3: -1.6 ps on 4); then 10 ps of hold margin on the global routes in both modes (R4, 83463ee: met).
       R5 hold buffers: 4,236 after the tree with the functional constraints (3,550 on scan links, 114 on
       data pins, 208 mixed, 364 other) and none in shift; on the global routes 4,360 with the functional
       constraints and 1 in shift, not split by path class.
   * - Port budgets
     - met
     - met: port registers within 13.6 ps of the mean arrival at SS (limit 47.1 ps); outputs +44.7 ps at SS
     - Met from W1 on (port registers within 39.1 ps there); the second pass starts every port buffer at its
       pin.
   * - Electrical
     - 19,854 pins of ``scan_en`` over the slew limit, 1,389 ns at SS
     - no pin over; worst slew 289.2 ps at SS, 282.1 ps at FF (320 ps)
     - An unbuffered scan enable (buffered tree from R2); one tie cell driving loads across the die
       (``repair_tie_fanout``, R4: 36 to 8 pins); routed wire on branches within 10% of the limit (E5 flavour
       swaps met SS only; R5, ae0df88: a 20% slew margin on the global routes, none left).
   * - Routing and layout
     - pass
     - pass: no overflow, no router marker, DRC and LVS pass
     - W5 failed LVS and DRC once, from an ECO session that wrote wires its extraction had rewritten; the ECO
       is applied in a session of its own since 040fcef (``eco.rst``).
   * - IR drop
     - VDD 3.45%, VSS 3.67% at Q3
     - VDD 1.18%, VSS 1.51% at Q2
     - Too few upper straps over the queue macros: M7 to M9 every 10.8 um with straps over each SRAM (I1, R3,
       cdc6c77; ``ir_grid.rst``), with 2 mW per macro as the specification assumes.
   * - Equivalence, gate-level runs, structure, power, record
     - pass, 8 constant outputs unlisted
     - pass
     - The constant outputs are listed with their reason; ``runs/signoff.csv`` holds W6.
