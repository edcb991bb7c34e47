Hold and power baseline of release 1.0 (BL1)
============================================

BL1 measures the layout of release 1.0 on the figures that release 1.1 is meant to change: the hold buffers
that the two repairs insert, the scan links that need them, the drift of hold slack from one parasitic
estimate to the next, and power by group. Release 1.1 will be measured by the same scripts, so each figure
here is its baseline.

The layout is a rebuild of REL1 from a clean clone at d7b0d52, whose flow is that of 96391b6, by ``make
final`` on 8 threads. It is called the REL1 rebuild below, and every figure that it printed equals those
recorded for R5 and REL1. The post-tree repair added 18 cells for setup and 4,236 hold buffers and ended at
hold +2.2 ps at FF. The global routes read setup -21.6 ps and hold -2.3 ps before their repair, which added
4,554 cells. The ECO stage's extraction read setup +7.2 ps at SS, hold +3.7 ps at FF and shift hold +6.1
ps, and no cell was swapped. W8 is a run of sign-off's power and timing groups on the rebuild, which gave
W7's figures (section Not run or not checked).

You can find the scripts in ``scripts/baseline``. Each OpenROAD session reads one stage database as
``flow/common.tcl`` loads it (both corners, the functional SDC with ``::clock_tree_built`` set) and runs on
4 threads, one session at a time. To measure another build, run from the repository's root::

   scripts/baseline/baseline.sh all build/fge OUT SIGNOFF_OUT

``OUT`` receives the reports, and ``SIGNOFF_OUT`` is the output folder of a sign-off run of the power and
timing groups on the same build, such as ``signoff run signoff/fge.toml --only power,timing --out
SIGNOFF_OUT -j 4``. The steps ``links``, ``post-tree``, ``route`` and ``power`` can run alone. On the REL1
rebuild the whole script took 42 minutes, most of it in the global route of the post-tree step, and a
second run of it wrote every report of BL1 again unchanged.

Hold buffers by class
---------------------

A hold buffer is an instance named ``hold`` and a number, as ``repair_timing -hold`` names them. The buffers
of a stage are those in its database and not in the previous one. The clock-tree database already holds
164, from the hold repair of the placement stage. No later stage removes an earlier buffer.

Each buffer is classed by the pins that its chain of buffers ends at, first as the repair stage classes it
(any pin named SI is a scan link, any pin named D is data, any other pin is other), then by the cell that
owns the pin. The second way tells the D pin of a flop from that of a four-input gate (one ``AND4x1``), and
counts a buffer that feeds a combinational gate as not traced to one endpoint, where the repair stage
counts it as other.

.. list-table:: Hold buffers added by each repair (REL1 rebuild, BL1)
   :header-rows: 1

   * - Class
     - Post-tree repair, as the stage classes
     - Post-tree repair, by sink cell
     - Global-route repair, as the stage classes
     - Global-route repair, by sink cell
   * - Scan links (SI of a flop)
     - 3,550
     - 3,550
     - 3,692
     - 3,692
   * - Functional data (D of a flop)
     - 114
     - 113
     - 11
     - 11
   * - Other endpoints (macro, clock-gate or other flop pins, ports)
     - 364
     - 20
     - 499
     - 24
   * - Mixed or not traced
     - 208
     - 553 (345 feed a gate)
     - 159
     - 634 (474 feed a gate)
   * - Total
     - 4,236
     - 4,236
     - 4,361
     - 4,361

The post-tree figures are those of the repair stage's own report. The global-route repair inserted 4,360
buffers in func mode and one in scan shift. Every buffer is a ``BUFx2_ASAP7_75t_R``.

Scan links by parting level
---------------------------

A scan link joins the flop that drives an SI pin (through buffers) to the flop that owns it. The level at
which their clock paths part is found by walking each flop's clock pin up the tree of ``flow/cts.tcl``:
leaf buffer, gate level (clock gate or ``clkgroup_*``), tap, tile buffer, quadrant buffer, root buffer and
the port buffer ``input459``. Paths that part at the leaf buffer share it.

.. list-table:: Scan links and their hold buffers by the level where the clock paths part (REL1 rebuild, BL1)
   :header-rows: 1

   * - Paths part at
     - Scan links
     - Post-tree repair
     - Global-route repair
     - Both
   * - the leaf buffer
     - 5,829
     - 0
     - 0
     - 0
   * - the gate level
     - 2,229
     - 2
     - 56
     - 58
   * - a tap
     - 4,679
     - 203
     - 1,404
     - 1,607
   * - a tile buffer
     - 2,771
     - 661
     - 890
     - 1,551
   * - a quadrant buffer
     - 1,963
     - 930
     - 728
     - 1,658
   * - a root buffer
     - 1,388
     - 986
     - 502
     - 1,488
   * - the port buffer
     - 527
     - 715
     - 109
     - 824
   * - a scan input port
     - 16
     - 53
     - 3
     - 56
   * - Total
     - 19,402
     - 3,550
     - 3,692
     - 7,242

Links whose clock paths part at a quadrant, root or port buffer are 20% of all links and take 55% of the
scan-link buffers (3,970 of 7,242). The post-tree figures are close to those of the trial repair on T10's
tree (clock-tree record, section Hold cost), which put 3,774 buffers on scan links. Most of the global-route buffers sit on links that part at a tap or a tile
buffer, which the post-tree repair left between its 5 ps margin and the 10 ps of the global-route repair.

Flops per tile and quadrant
---------------------------

A flop's tile is the ``clkquadrant_C_R`` buffer above it, and its quadrant the ``clkroot_*`` buffer. The
tree has 19,402 flops, on average 1,213 per tile, as many as a chain holds.

.. list-table:: Flops per tile of the REL1 rebuild's tree, north row first (BL1)
   :header-rows: 1
   :stub-columns: 1

   * - Row
     - Column 0
     - Column 1
     - Column 2
     - Column 3
   * - 3
     - 1,056
     - 1,950
     - 560
     - 325
   * - 2
     - 1,313
     - 1,585
     - 1,028
     - 642
   * - 1
     - 1,622
     - 1,248
     - 1,661
     - 1,143
   * - 0
     - 347
     - 1,886
     - 1,816
     - 1,220

.. list-table:: Flops per quadrant (BL1)
   :header-rows: 1

   * - Root buffer
     - Tiles (column, row)
     - Flops
   * - ``clkroot_0_0``
     - 0-1, 0-1
     - 5,103
   * - ``clkroot_1_0``
     - 2-3, 0-1
     - 5,840
   * - ``clkroot_0_1``
     - 0-1, 2-3
     - 5,904
   * - ``clkroot_1_1``
     - 2-3, 2-3
     - 2,555

The tiles range from 325 to 1,950 flops, so a chain for each tile, as 1.1 plans, gives chains of unequal
length unless large tiles take two chains and small ones share.

Hold drift
----------

Hold slack is taken at FF in func mode, one worst path for each endpoint, and endpoints are matched by pin
name. Every endpoint under 50 ps in either state counts, and the class follows the endpoint's pin (SI, D or
other). Drift is the slack after the step less the slack before it, so a negative drift lowers slack. Loss
is the negative of drift, and its percentiles are taken over the endpoints of the row. Both states of a
step have the same netlist, the same SDC and the same corner, and both corners are loaded as in the flow.

The post-tree step runs on the netlist of the post-tree repair (``7_repair.odb``). Before the step it has
the placement estimate that the repair stage uses (``set_wire_rc -clock -layers {M5 M6}``). After it, it
has global routes that a BL1 session made as ``flow/groute.tcl`` makes them (the same layer adjustments,
pin access and 50 congestion iterations), estimated with ``estimate_parasitics -global_routing`` before any
repair. These routes gave the stage's own wire length (923,154 um) and its hold figure before repair
(-2.3 ps).

The route step runs on the netlist of the global-route stage. Before the step it has the stage's own
global routes, which ``8_groute.odb`` stores and ``estimate_parasitics -global_routing`` loads again. After
it, it has the routed layout (``final.odb``, whose netlist is that of ``8_groute.odb`` plus 538,231
fillers) with W8's extraction at FF, read with ``read_spef -corner ff``.

In every state the SDC is read before the parasitics, as both repair stages read it, so the port budgets
count from one reference register (``u_fdct.coefficient_data[0]/CLK``). Sign-off reads the SDC on its
extraction and picks ``u_hist.g_bin[0].shadow_energy_bin[6]/CLK``. The reading moves only port paths, by
less than 1 ps, and the raw reports hold the route step in both readings. Read on the parasitics, the
global-route state gives the stage's own worst hold (+8.49 ps at ``u_in.port_beat[4]/D``) with the stage's
reference register, and the routed state equals W8's hold table at FF within 0.01 ps at every endpoint but
88 port paths. Those differ by 0.57 ps, because BL1 loads both corners and W8's FF session only FF, so the
two choose different reference registers.

.. list-table:: Post-tree step: hold drift at FF from the placement estimate to the global routes (REL1 rebuild, BL1)
   :header-rows: 1

   * - Class and endpoints
     - Endpoints
     - Mean drift (ps)
     - Worst endpoint after the step, before to after (ps)
     - Largest loss (ps)
     - Loss p99 / p99.9 (ps)
   * - Scan, all
     - 19,358
     - +0.34
     - +2.64 to -2.29 (-4.94)
     - 7.88
     - 4.03 / 6.07
   * - Data, all
     - 10,889
     - +1.28
     - +5.68 to +1.17 (-4.51)
     - 7.37
     - 3.50 / 5.58
   * - Other, all
     - 661
     - +2.20
     - +5.84 to +3.93 (-1.91)
     - 4.89
     - 4.18 / 4.87
   * - Scan, within 10 ps of zero
     - 3,798
     - -0.06
     - the same
     - 7.86
     - 4.42 / 6.18
   * - Data, within 10 ps of zero
     - 459
     - -0.12
     - the same
     - 6.01
     - 4.43 / 5.46
   * - Other, within 10 ps of zero
     - 166
     - +1.96
     - the same
     - 2.43
     - 2.13 / 2.39

The worst endpoints are ``u_fdct.transpose.rows[6].columns[7].value[3]/SI``,
``u_resid.delay_line[1][142]/D`` and ``u_linebuf.u_lb0.g_256x64.u_macro/wd_in[35]``. Seven scan links fall
below zero on the global routes, and no endpoint of another class. The drift is small next to the gap
between the two repair margins. On the global routes 4,430 endpoints are under 10 ps (3,833 scan, 503 data,
94 other), and these bring the 4,360 buffers of the global-route repair, whose margin is 10 ps against the
post-tree 5 ps.

.. list-table:: Route step: hold drift at FF from the global routes to sign-off's extraction (REL1 rebuild, W8, BL1)
   :header-rows: 1

   * - Class and endpoints
     - Endpoints
     - Mean drift (ps)
     - Worst endpoint after the step, before to after (ps)
     - Largest loss (ps)
     - Loss p99 / p99.9 (ps)
   * - Scan, all
     - 19,356
     - -0.57
     - +11.46 to +3.74 (-7.72)
     - 20.98
     - 4.71 / 7.93
   * - Data, all
     - 10,699
     - -1.08
     - +10.74 to +3.08 (-7.66)
     - 13.42
     - 6.17 / 9.88
   * - Other, all
     - 633
     - -1.46
     - +13.63 to +4.36 (-9.27)
     - 10.98
     - 7.95 / 10.23
   * - Scan, 5 to 15 ps before
     - 4,771
     - -0.30
     - the same
     - 7.93
     - 4.12 / 6.11
   * - Data, 5 to 15 ps before
     - 745
     - -0.22
     - the same
     - 7.66
     - 3.91 / 7.37
   * - Other, 5 to 15 ps before
     - 161
     - -0.77
     - the same
     - 9.27
     - 6.28 / 8.95
   * - Scan, within 10 ps of zero
     - 9
     - +0.43
     - +9.95 to +6.58 (-3.37)
     - 3.37
     - 3.26 / 3.36
   * - Data, within 10 ps of zero
     - 4
     - +0.16
     - +9.97 to +8.28 (-1.68)
     - 1.68
     - 1.61 / 1.67
   * - Other, within 10 ps of zero
     - 2
     - -1.14
     - +9.83 to +7.93 (-1.89)
     - 1.89
     - 1.88 / 1.89

The global-route repair leaves almost every endpoint at 10 ps or more, so only 15 endpoints lie within 10
ps of zero before this step. The band from 5 to 15 ps holds the endpoints that the repair set at its margin,
and its figures are the ones that bear on that margin. The worst endpoints are the scan link
``u_idct.transpose.rows[2].columns[5].value[2]/SI`` (sign-off's worst path, +3.74 ps), the port register
``u_in.port_beat[0]/D`` (from ``smp_tdata[0]``, -4.87 ps as sign-off reads the SDC) and the clock enable
``u_covar.u_ft.g_256x128.u_macro/ce_in`` of the frame-totals macro. The largest losses of the whole class
lie on endpoints with slack to spare, such as ``u_covar.select_b[8]/SI``, which falls from +35.62 to +14.63
ps.

Power by group
--------------

W8's power check reads its own export of the final database, the Liberty files of the three flavours at TT,
its TT extraction, the port loads of the SDC and the activity of the bench's workload run
(``test=workload``, 98.7 us at 0.941 ns) on 100% of 442,148 pins. Each SRAM macro then counts 2 mW more,
the figure that the limits set for the drop analysis. A BL1 session read the same files from W8's output
folder and summed ``sta::instance_power`` by group. The clock network holds the port buffer, the tree
buffers and the clock gates, and each group carries the switching power of the nets its cells drive, so a
flop's clock pin counts as sequential.

.. list-table:: Power at TT on the sustained workload (REL1 rebuild, W8, BL1)
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - W8's figure (mW)
   * - Clock network
     - 2,995
     - 3.085
     - 3.427
     - 0.090
     - 6.602
     - clock 6.602
   * - Sequential
     - 19,402
     - 5.725
     - 0.777
     - 0.055
     - 6.557
     - sequential 6.557
   * - Combinational, hold buffers apart
     - 97,766
     - 2.667
     - 4.016
     - 0.103
     - 6.787
     - combinational 6.895
   * - Hold buffers
     - 8,761
     - 0.071
     - 0.036
     - 0.001
     - 0.108
     -
   * - Macros, Liberty
     - 9
     - 42.917
     - 0.022
     - 1.160
     - 44.099
     - macro 62.099
   * - Macros, 2 mW each from the limits
     -
     -
     -
     -
     - 18.000
     -
   * - Total
     -
     - 54.464
     - 8.279
     - 1.410
     - 82.153
     - 82.153

The total equals W8's and the recorded 82.153 mW. The 542,564 fillers and taps have no Liberty view and no
power. The 8,761 hold buffers of all three repairs draw 0.108 mW, 0.13% of the total, so restitching saves
area and routing rather than power. The macros are 76% of the total, and both of their parts are estimates
(typical views only).

Proposed hold margins
---------------------

``repair_timing -hold`` takes one margin for every endpoint, so a margin by class means a repair for each
class, or the largest margin for all. Each margin below covers the largest loss of the class's endpoints
that the repair sets at its margin, which includes the class's worst endpoint, rounded up to 0.5 ps.

.. list-table:: Proposed hold margins by class (from BL1 on the REL1 rebuild)
   :header-rows: 1

   * - Class
     - Post-tree now / proposed (ps)
     - Figure (post-tree step)
     - Global route now / proposed (ps)
     - Figure (route step)
   * - Scan (SI)
     - 5 / 8
     - largest loss 7.88 ps, p99.9 6.07 ps, worst endpoint -4.94 ps
     - 10 / 8
     - largest loss 7.93 ps from 5 to 15 ps, worst endpoint -7.72 ps
   * - Data (D)
     - 5 / 7.5
     - largest loss 7.37 ps, p99.9 5.58 ps, worst endpoint -4.51 ps
     - 10 / 8
     - largest loss 7.66 ps from 5 to 15 ps, worst endpoint -7.66 ps
   * - Other
     - 5 / 5
     - largest loss 4.89 ps, worst endpoint -1.91 ps
     - 10 / 10
     - largest loss 9.27 ps from 5 to 15 ps, worst endpoint -9.27 ps

Replayed on BL1's states, these margins leave no endpoint below zero. In the replay an endpoint under the
margin is raised to it, and every endpoint then loses what it lost in the measured step. The smallest slack
after the post-tree step is then +0.9 ps (``u_idct.transpose.rows[5].columns[4].value[3]/SI``), and after
the route step +0.2 ps (the scan link ``u_idct.transpose.rows[5].columns[1].value[2]/SI``, which loses 8.2
ps from +20.8 ps). Losses over 8 ps occur on 18 scan, 266 data and 50 other endpoints, none of which had
less than 17.4 ps, 28.3 ps and 13.6 ps on the global routes.

On the global routes before repair, 2,124 scan and 276 data endpoints are under 8 ps, against 3,833 and 503
under 10 ps, so the global-route repair would take about 2,400 endpoints in place of 4,430. If that repair
should only make up what routing moves, the post-tree margin must instead be the global-route margin plus
the loss of the post-tree step (16 ps for scan links), which moves the buffers before routing.

Not run or not checked
----------------------

W8 ran only the power and timing groups (``signoff run signoff/fge.toml --only power,timing -j 4`` in the
REL1 rebuild's clone, 18.5 minutes), which passed 9 checks with the figures of W7 (82.153 mW, setup +7.2 ps
at SS, hold +3.7 ps at FF and 80,387 timed endpoints). It is no sign-off. Its SS extraction was written but
not used here.

Scan shift was not measured. Under ``flow/fge_shift.sdc`` OpenSTA passes no rising edge through a clock gate
whose SE is held at 1, so the flow's own timing leaves the flops behind clock gates untimed in that mode, and
every drift figure here is in func mode. Setup drift, the TT and SS corners and the drift of the placement
stage's repair were not measured. The margins were proposed before any flow ran with them. The flow then took one margin for each repair, the
largest of the classes': 8 ps after the tree, and on the global routes 8 ps in R6 and 10 ps since. R6 with
8 ps on both ended at hold +1.2 ps at FF in its sign-off W9 (runs/tree_order_scan.rst).
