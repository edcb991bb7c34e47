Scan chains in tree order (T12, R6)
===================================

In release 1.0 the chains were stitched by location after global placement, in sixteen strips of equal count,
before the clock tree existed. Most links therefore joined flops on different branches of the tree, and the
5% derates on the part of the two clock paths that a link does not share turned them into hold misses at FF.
REL1 carried 3,550 hold buffers on scan links after the tree (run BL1, runs/baseline.rst).

The global placement stage now plans the clock tree itself (``flow/tree_plan.tcl``), with the clustering
that the tree stage used before: leaves of at most 20 flops within 24 um, gate-level drivers of at most 8
leaves within 50 um, a 4 by 4 grid of tiles over the drivers, taps of at most 8 drivers and tile buffers of at
most 4 taps. It writes the plan (``4_global_tree.txt``), visits the flops in its order and stitches the chains
in that order. The tree stage builds the tree from the plan, with each cell at the centre of its loads as
they stand after placement. The tiles are visited along a Hilbert curve from the south-west corner to the
south-east one, so that chain 0 starts near its pins and chain 15 ends near its own, and below each tile the
nearest branch comes first. The order is cut into 16 chains of near equal length, and each cut moves by at
most 14 flops to the link whose clock paths part highest, which keeps the chains within 5% of each other.

Runs
----

T12 and R6 ran the working copy of the flow on 6 threads in a build folder of their own, from synthesis.
T12 stopped after the tree stage, and R6 is the whole flow.

T12 planned the tree before the placement stage moved the record output registers to their north pins.
Sixty-nine of those registers moved by 10 to 139 um, away from their planned leaves, and the tree stage
reported::

   insertion  min 235.2 ps  mean 258.6 ps  max 324.0 ps
   skew       88.8 ps  (15 macro clock pins from 238.5 to 263.7 ps)
   hold at FF   worst -124.0 ps  total -3162.1 ps  (before repair)

The move of port cells and record registers is now a procedure of ``flow/common.tcl`` that the global
placement stage calls before it plans the tree, and the placement stage calls again. Every other flop moved
by 0.41 um on average between global placement and the tree stage (99% under 0.62 um). In R6 the tree came
out as in REL1::

   insertion  min 235.6 ps  mean 258.1 ps  max 278.1 ps
   skew       42.5 ps  (15 macro clock pins from 238.5 to 262.9 ps)

against REL1's 234.5 / 257.4 / 270.9 ps and 36.5 ps at the same stage.

Links by the level at which their clock paths part
--------------------------------------------------

Hold at FF in functional mode on the tree stage's database, before repair, with placement parasitics. REL1's
figures come from the same report code run on REL1's tree stage database.

.. list-table::
   :header-rows: 1

   * - Paths part at
     - REL1 links
     - REL1 under 5 ps
     - REL1 mean (ps)
     - R6 links
     - R6 under 5 ps
     - R6 mean (ps)
   * - the leaf buffer
     - 5,829
     - 0
     - +20.7
     - 17,198
     - 0
     - +20.1
   * - the gate level
     - 2,229
     - 3
     - +17.5
     - 1,574
     - 5
     - +20.1
   * - a tap
     - 4,679
     - 226
     - +12.7
     - 533
     - 25
     - +15.0
   * - a tile buffer
     - 2,771
     - 685
     - +9.5
     - 54
     - 9
     - +13.3
   * - a quadrant buffer
     - 1,963
     - 950
     - +6.0
     - 13
     - 3
     - +8.5
   * - a root buffer
     - 1,388
     - 999
     - +2.3
     - 11
     - 2
     - +18.9
   * - the port buffer
     - 527
     - 464
     - -5.9
     - 3
     - 3
     - -8.7
   * - total
     - 19,386
     - 3,327
     -
     - 19,386
     - 47
     -

14 links cross a tile boundary and 3 a quadrant boundary (REL1: 1,915 and 527). The tiles are cut by area,
so they hold very different counts, and a chain crosses a boundary only where the balance needs it:

.. code-block:: text

   tile (column,row)  0,0  1,0  1,1  0,1  0,2  0,3  1,3  1,2  2,2  2,3  3,3  3,2  3,1  2,1  2,0  3,0
   flops (R6)         332 1808 1247 1637 1324 1058 2029 1582 1039  423  311  599 1200 1707 1886 1220
   quadrant           south-west 5,024, north-west 5,993, north-east 2,372, south-east 6,013

The chains hold 1,198 to 1,226 flops. The floorplan check and the scan shift check pass on them::

   PASS 19402 of 19402 scan flops on the chains
   PASS chain lengths 1198 to 1226 (within 5%)
   SCAN PASS: build/scan_shift/scan.v

The chain ends lie where the Hilbert order puts them, so the wires from the scan pins on the south edge to
chains in the northern tiles are up to about 170 um long. The scan pins did not move.

The rest of R6
--------------

R6 repaired hold to 8 ps after the tree and 8 ps on the global routes. The margins come from BL1's drift
(runs/baseline.rst); the global-route margin has since been raised to 10 ps, because BL1 found a macro
enable that fell by 9.3 ps from the global routes to sign-off.

.. code-block:: text

   7_repair  after the tree  setup at SS -111.9 ps  hold at FF -89.7 ps
             hold misses at FF after the tree  17 scan links  126 data pins  181 other
             cells added  setup repair 17  hold repair 997
             hold buffers by sink  109 scan links  137 data pins  12 mixed  739 other
   8_groute  global routes before repair  setup at SS -22.2 ps  hold at FF -1.5 ps
             cells added by repair 403
             hold buffers by sink  18 scan links  0 data pins  4 mixed  176 other
   9_droute  [INFO DRT-0199]   Number of violations = 0.
   11_eco    Routed: func setup at SS 3.2 ps, hold at FF 1.8 ps; shift hold at FF 6.9 ps (no swap)

.. list-table::
   :header-rows: 1

   * - Figure
     - BL1 (1.0 layout, 8 threads)
     - R6 (6 threads)
   * - Hold buffers after the tree (scan links)
     - 4,236 (3,550)
     - 997 (109)
   * - Hold buffers on the global routes (scan links)
     - 4,361 (3,692)
     - 198 (18)
   * - Cells added by the global-route repair
     - 4,554
     - 403
   * - Global-route stage
     - 86.5 min
     - 42.8 min
   * - Detailed routing
     - 68.4 min (12 threads)
     - 57.1 min (12 threads)
   * - Setup at SS and hold at FF on the routed layout (ECO stage)
     - +7.2 ps, +3.7 ps
     - +3.2 ps, +1.8 ps

The two runs overlapped on the machine, so their stage times are only a guide, and R6 ran on 6 threads.
The global-route stage of the 1.1 release run, on 8 threads, is the figure to set against REL1's.

Of R6's hold buffers after the tree, 739 end at other endpoints, against 364 in BL1: the margin rose from
5 to 8 ps, and the macros' data and address pins take most of them. One margin serves every class in a
repair session, since ``repair_timing -hold`` takes one value.

Sign-off of R6 (W9)
-------------------

W9 ran ``signoff run signoff/fge.toml -j 8 --only`` with every check of the logic, layout, decks and timing
groups, ``gatesim``, ``power``, ``ir`` and ``goals``, on R6's build. It left out ``rebuilt`` (the committed
views are 1.0's, and the scan port arcs follow the chains' end flops), ``record`` (the record is 1.0's) and
the bench, coverage and mutants checks, which CI runs on the unchanged RTL.

.. code-block:: text

   slack    func SS setup +3.2 ps, hold +3.5 ps; FF hold +1.2 ps (scan_in[14] to u_idct.row[114]/SI); TT hold +4.7 ps
            shift SS setup +2,710.5 ps; hold as in func
   FAIL  drc          3 of 4 items passed, 2049 s
         fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2
         end-cap : 23nm' at (45.74, 47.15) in fge; stock blocks have none
   ERROR goals        3 of 5 items passed
         error bench_sustained_samples: this run measured no figure bench_sustained_samples
   figures: cell_area_um2=17217 wire_length_um=7.4738e+05 power_mw=81.985 setup_slack_ns=0.003165
            hold_slack_ns=0.00117 timed_endpoints=80381
   SIGNOFF FAIL fge (not signed off): 21 passed; failed: drc, goals; not applicable: antenna

Passed: size, structure, placement, crossings, equiv, grid, lvs, electrical, parasitics, slack, corners,
macros, gatesim, power, exceptions, constrained, clocks, sdc, ir, routing and rtl. The goals check failed
only because the bench, whose figures two of its goals read, was left out of the run.

The one DRC fault is a sign-off miss, so R6 is no release candidate. The detailed router reported no
violation, and the same rule was clean on every layout of release 1.0. The shapes on V1 and M2 of R6's GDS
around the marker (45.738, 47.139 to 45.748, 47.163 um), read with KLayout, and the routing of R6's DEF
show the pair: the cut of a VIA12 at (45.720, 47.160 to 45.738, 47.178) that the router dropped on the M1
of the CLK pin of the ICGx6p67DC of ``u_fdct.transpose.rows[0].columns[2].gate_entry.u_icg`` (placed at
43.416, 46.980 um), on the tap net ``clknet_clktap_12``, and the cell's own V1 cut of that pin at (45.748,
47.124 to 45.766, 47.142). They stand 10 nm apart across and 18 nm up, 20.6 nm corner to corner, where the
deck asks 23 nm between two cuts with M2 end-caps; the technology LEF gives the router only 18 nm of cut
spacing. (An earlier reading of this record put the marker on the ICGx5 of ``rows[1].columns[7]``, whose
box is next to it; both cuts lie inside the ICGx6p67DC.) The cells that hold V1 cuts are the clock gates and
the flops (SDFHx1 has six on its D, SE and SI pins and eleven more in its obstructions), 296,141 cuts on
R6's database; the router's own cuts stand on its tracks and never meet that corner. Commit e8484cc puts a
V1 obstruction grown by 5 nm over each cell cut for the detailed route only, so that the router's 18 nm
from it leaves 23 nm from the cut, and removes them before the stage writes its database. Pin access on
R6's global-route database, with and without them, found the same access points (359 unique instances, no
pin without one); run R7 is the first route with them (runs/release_1_1.rst).

The project's own checks on R6, with W9's SS extraction:

.. code-block:: text

   flop 19,402 sinks: insertion 211.0 to 254.8 ps, mean 237.7 ps, skew 43.8 ps; 15 macro pins 214.8 to 244.7 ps
   PASS insertion delay 254.8 ps within 350.0 ps
   PASS skew 43.8 ps within 80.0 ps
   VT SHARE PASS: SLVT 2.64% of 121523 cells, cap 32%
   SCAN PASS: 16 chains shift their patterns      (final database, lengths from 4_global_chains.txt)

Power by group, from W9's power check with the scripts of BL1 (scripts/baseline):

.. list-table::
   :header-rows: 1

   * - Group (mW at TT)
     - BL1 (W8)
     - R6 (W9)
   * - Clock network
     - 6.602 (2,995 cells)
     - 6.491 (2,977 cells)
   * - Sequential
     - 6.557
     - 6.566
   * - Combinational, hold buffers apart
     - 6.787 (97,766 cells)
     - 6.802 (97,797 cells)
   * - Hold buffers
     - 0.108 (8,761 cells)
     - 0.026 (1,347 cells)
   * - Macros, Liberty and 2 mW each
     - 62.099
     - 62.099
   * - Total
     - 82.153
     - 81.985

The hold buffers counted here are those of all three repairs, the placement stage's included. The routed
design has 121,523 cells against 128,924: 7,414 fewer hold buffers, 18 fewer clock cells and 31 more other
cells. The cell area fell from 17,757 to 17,217 um², and the wire length rose from 732,310 to 747,380 um,
since links that follow the tree are longer than those of the location strips and the chains of the northern
tiles reach their pins on the south edge. The saving in power is 0.168 mW, because the macros draw three
quarters of it.

Not run
-------

The views and the pin table were not made from R6, and of ``make final-checks`` only the clock report, the
SLVT share and the scan flush ran. The flow as it stands on main (hold margin 10 ps on the global routes) has
not run.
