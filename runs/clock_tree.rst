First clock trees (T1, T2, T3)
==============================

The clock-tree stage (``flow/cts.tcl``) was run three times on the placed database of run P2, each in a
build folder of its own, to learn what the tree needs before routing. None of the three meets the caps of
350 ps of insertion delay and 80 ps of skew, so the stage is not yet part of ``make place`` or CI, and
``make clock-report`` fails on its result.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion min / mean / max (ps)
     - Skew (ps)
     - Setup SS after repair (ps)
     - Hold FF after repair (ps)
     - Hold buffers
   * - T1
     - Clock wires estimated on M5 and M6, LVT BUFx12 tree, macros on the nearest leaf net
     - 528.7 / 581.9 / 716.9
     - 188.1
     - -276.7
     - not finished
     -
   * - T2
     - Port buffer BUFx12, SLVT tree, the residual delay line's gate split by quadrant, a buffer per macro
     - 346.4 / 393.9 / 434.2
     - 87.9
     - -66.4 (23 ports)
     - +0.9
     - 11,122
   * - T3
     - Clock gates upsized to ICGx4
     - 292.7 / 340.4 / 375.3
     - 82.7
     - -7.9 (3 ``rec_tuser`` ports)
     - +1.1
     - 8,627

T1 showed the tree builder balancing the 395 gated branches against the free register tree with a chain of
11 delay buffers (about 277 ps), a BUFx2 port buffer driving the root with 127 ps of slew, and the macros,
hung on leaf nets, as the latest sinks. T2 fixed the root, the macros and the one gate whose flops spread over
343 um. A breakdown per gate then showed each ICGx1 taking about 60 ps with 100 ps of output slew, which T3
cured by upsizing the gates.

The latest sinks of T3 sit behind small configuration-register gates that were delayed more than needed, and
the earliest are the records unit's read-back flops. The next attempt should build the gate level by hand so
that deep gated subtrees get their clock early, and place the record output registers at the north pins, so
that the records budget, which counts from the clock pin, stops depending on insertion. The hold repair of
8,627 buffers is a warning for routing congestion. The ICGx4 swap changes the netlist's cells, and whether
sign-off's equivalence accepts it has not been checked.

Own tree (T4 to T10)
====================

T3 showed that the tree builder balances the 395 gated branches against the free flops with inserted
delay, so the clock-tree stage now builds the tree itself, as a balanced tree in which every flop and macro
clock pin sits seven cells below the clock port. The stage ends with the legal tree, the clock figures and
``6_cts_report.txt``. Setup and hold repair after the tree is a stage of its own, so the slack figures below
are before repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (all SLVT)
     - Drives
   * - Port buffer
     - BUFx16f
     - the trunk to the core centre
   * - Root
     - BUFx16f, one for each quadrant, at the centre
     - one wire to the quadrant centre
   * - Quadrant
     - BUFx12f, one for each tile of the quadrant
     - one wire to the tile centre
   * - Tile
     - BUFx12f at the tile centre
     - at most 4 taps
   * - Tap
     - BUFx12f at the centre of its loads
     - at most 8 gate-level drivers
   * - Gate level
     - the clock gate, ICGx5 (ICGx6p67DC from 5 leaves), copied for each cluster of at most 8 leaf buffers
       within 50 um; BUFx8 (BUFx16f) for the free flops and for each macro
     - its leaf buffers
   * - Leaf
     - BUFx2 to BUFx24, sized to balance
     - at most 20 flops within 24 um, or the clock pins of one macro

Clusters come from recursive cuts of the longer side of their box, in proportion to the clusters on either
side. After legalization, four rounds resize each leaf buffer from a delay model (intercept and slope per
size, measured on trial trees) toward the latest arrival that every flop leaf can reach at its fastest size.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Change
     - Insertion min / mean / max (ps)
     - Skew (ps)
     - Macro pins (ps)
     - Tree cells, gate copies
     - Setup SS / hold FF before repair (ps)
   * - T4
     - P2
     - Own gate and leaf levels; branch levels clustered bottom up (5 levels)
     - 227.1 / 260.7 / 296.6
     - 69.5
     - 252.0 to 290.8
     - 2,397, 126
     - -123.7 / -142.5
   * - T5
     - P2
     - H-tree of plain nets from the centre; leaf sizing
     - 221.3 / 273.1 / 304.5
     - 83.2
     - 276.4 to 297.1
     - 2,411, 203
     - -168.9 / -130.5
   * - T6
     - P2
     - Buffered H-tree: one buffer and one wire for each branch
     - 232.5 / 264.1 / 295.0
     - 62.5
     - 281.3 to 295.0
     - 2,438, 203
     - -163.8 / -158.0
   * - T7
     - placed at 40b3210
     - Macro leaf buffers at the clock pin; the leaf target from flop leaves alone
     - 234.0 / 262.6 / 277.9
     - 43.9
     - 256.6 to 268.0
     - 2,352, 178
     - -67.1 / -71.5
   * - T8
     - placed at 40b3210
     - Leaves of fewer than 4 flops merged into the nearest leaf; larger drivers from 5 leaves
     - 236.2 / 263.1 / 317.1
     - 81.0
     - 269.1 to 282.1
     - 1,818, 122
     - -95.3 / -71.5
   * - T9
     - placed at 40b3210
     - T7 with the larger drivers, no merging
     - 230.8 / 261.6 / 275.2
     - 44.4
     - 256.5 to 265.4
     - 2,352, 178
     - -75.8 / -73.5
   * - T10
     - placed at 40b3210
     - Leaf sizes limited by load (``flow/cts.tcl`` as it stands)
     - 230.8 / 258.6 / 276.4
     - 45.5
     - 238.0 to 260.2
     - 2,352, 178
     - -75.8 / -73.5

All figures are at SS on the placed database, with clock wires estimated on M5 and M6, midway between early
and late arrival. T4 to T6 ran on P2's database while the placement was rebuilt, and T7 to T10 on the
database placed at commit 40b3210. T4 to T9 ran a working copy of the stage script; T10 ran
``flow/cts.tcl`` with four threads, and its database is ``build/cts-work/T10/6_cts.odb``.

A breakdown by level decided each step. In T4 the arrivals at the taps already spread over 26 ps, because
bottom-up clusters gave the upper branches wires of unequal length. T5 laid the top out as an H-tree, but as
plain nets the estimated Steiner trees reached the four quadrants 96.9 to 117.5 ps after the port, and the
leaf sizing chased the macros, which were latest. T6 gave each branch a buffer and a wire of its own, and the
quadrants then arrived within 0.2 ps of each other. The macros stayed latest (281 to 295 ps) because their
leaf buffers stood at the macro's origin, up to 100 um from the clock pin; T7 placed them at the pin. T8's
merged leaves spanned whole gates and came out 40 ps late, so merging was dropped. T9 sized the leaves
freely and put 735 leaves on BUFx2, whose clock pins reached 91.3 ps of slew at SS; T10 limits each size to
the loads at which its slew stays near 50 ps, for the same skew.

The clock report of T10 (``make clock-report`` with ``CLOCK_DB`` set) shows where the remaining skew lies::

   flop      19402     230.8     258.6     276.4      45.5
   macro        15     238.0     252.9     260.2      22.2
   free                                                           1933     230.8     256.4     266.0      35.2
   u_shrink.lanes\[1\].shrink_lane.thresholds\[5\].gate_threshold.u_icg     56     268.7     273.1     276.4       7.7
   u_covar.u_pipeline_gate.u_icg                                 336     237.9     252.1     258.2      20.2
   Port registers: 56, from -10.8 to +10.3 ps of the mean arrival 258.6 ps
   Clock pin slew at SS: at most 51.3 ps (u_linebuf.g_buffer[0].row[11]/CLK)
   PASS insertion delay 276.4 ps within 350.0 ps
   PASS skew 45.5 ps within 80.0 ps

The earliest sinks are free flops and ``u_covar`` flops on light leaves, which no leaf size slows enough.
The latest are shrink-lane threshold registers and the flops of ``u_idct.gate_row``. With ``CLOCK_INSERTION_CAP=100``
the report printed ``FAIL insertion delay 276.4 ps is over the cap of 100.0 ps`` and exited with 1.

Hold cost
---------

A trial hold repair on T10's database (``repair_timing -hold`` with the flow's 5 ps margin, in a scratch
script outside the flow) found 3,920 endpoints under 5 ps at FF and inserted 4,411 buffers (T3: 8,627),
for hold +5.0 ps and unchanged setup.

.. list-table::
   :header-rows: 1

   * - Path class
     - Endpoints under 5 ps
     - Hold buffers
   * - Scan links (SI pins)
     - 3,327
     - 3,774, most in ``u_resid`` (728), ``u_idct`` (676), ``u_shrink`` (459), ``u_fdct`` (395)
   * - Functional data (D pins)
     - 403
     - 51
   * - Other endpoints (neither SI nor D)
     - 190
     - 5
   * - Not traced to one endpoint (the buffer drives a logic gate)
     -
     - 581

The arrivals midway between early and late hardly differ across these links (the capture clock is 2.4 ps
later on average), so the misses come from the 5% derates on the part of the two clock paths that is not
common. They grow with the depth at which the paths part:

.. list-table::
   :header-rows: 1

   * - Paths part at
     - Scan links
     - Links under 5 ps
     - Mean slack (ps)
   * - the leaf buffer
     - 5,917
     - 0
     -
   * - the gate level
     - 2,089
     - 7
     - +4.1
   * - a tap
     - 4,613
     - 195
     - +2.9
   * - a tile buffer
     - 3,115
     - 697
     - +2.1
   * - a quadrant buffer
     - 1,448
     - 687
     - +0.9
   * - a root buffer
     - 1,503
     - 1,102
     - -1.8
   * - the port buffer
     - 685
     - 623
     - -10.6

The chains are stitched by location at global placement, before the tree exists, so 13,453 of 19,370 links
join flops on different leaves, 2,188 join flops in different tiles and 685 flops in different quadrants.
A tile holds about as many flops as a chain (1,212), so one chain for each tile, stitched leaf by leaf in
the order of the tree, would keep every link inside a tile and most under one tap, and should remove most
of the 3,774 scan buffers. That needs the stitching to follow the tree's clusters, either as a restitching
pass after the tree or with the clusters formed before stitching; the scan stage is not changed here.

Not checked
-----------

The caps bind on the routed database, and nothing here is routed; the tree has 74 ps of margin on insertion
and 34.5 ps on skew before routing. Clock pin slew is reported at SS only, which bounds the typical corner's.
The worst setup before repair (-75.8 ps) is on clock-gating checks in ``u_idct``: the gates sit two cells
above their flops, so an enable path has about 60 ps less than a flop-to-flop path, which the repair stage
has to recover. The 178 gate copies add loads to the enable nets. Equivalence of the netlist with gate
copies and swapped gate sizes has not been run, and sign-off's clock checks have not been run on any of
these databases.
