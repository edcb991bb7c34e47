Release 1.1 build (R7, W10)
===========================

R7 is the whole flow of release 1.1's work on 8 threads (detailed routing on 12), from a clean clone of
686e50b with an empty build folder, by ``make final``. Before detailed routing began, the clone was brought to
e8484cc by ``git pull``; that commit changes only ``flow/droute.tcl`` (V1 obstructions over the cells' own
cuts, section DRC fault of R6 below), so every stage before it ran on inputs equal to e8484cc's, and the
stage stamps, which hash their inputs, agree. The views were then written by ``make views``, read back by
``make check-views CHECKED_VIEWS=build/views`` and taken into ``views`` by ``make update-views
VIEWS_RUN=R7`` at ed07c1c (commit 61673f1). W10 is ``signoff run signoff/fge.toml -j 12 --record`` on R7, in
a clone at 61673f1, so that the views it compares are R7's own.

Flow (R7)
---------

.. code-block:: text

   stage            minutes
   synthesis        3.9    115,748 cells, as in S4, REL1 and R6
   floorplan        0.8
   scan             0.7
   global place     2.6    chains planned on the tree and stitched in its order (as T12 and R6)
   place            8.5
   tree             7.0    insertion 235.6 to 278.1 ps at SS before routing, skew 42.5 ps
   repair           11.5   setup -111.9 ps and hold -89.7 ps before repair; 997 hold buffers, margin 8 ps
   global route     33.5   setup -22.2 ps and hold -1.5 ps before repair; 666 cells added, margin 10 ps
   detailed route   55.9   34,298 violations after the first pass, none at the end; 296,141 V1 obstructions
   fill             4.7
   ECO              15.6   func setup +2.2 ps at SS, hold +1.2 ps at FF, shift hold +8.0 ps; one swap for
                           slew; then 5.3 to apply it
   final            5.7    database, GDS and picture
   views            9.3    one session at SS, one at FF
   total            165.0

Up to the global routes before their repair every figure equals R6's, which ran the same flow on 6 threads:
the same tree, the same 997 hold buffers after it, the same slack on the global routes. The repair on the
global routes differs by its margin, 10 ps in R7 (commit 05bbffe) against 8 ps in R6: it added 666 cells
against 403, of which 461 hold buffers against 198 (90 on scan links against 18, 358 at macro and other
pins against 176). The margin bought nothing at the worst endpoint, whose hold after routing is +1.2 ps in
both runs, on the path from ``scan_in[14]``. The global-route stage took 33.5 minutes on 8 threads, against
109.9 minutes in REL1 and 86.5 in BL1's rebuild of it on the same 8 threads.

.. list-table:: Hold buffers by stage, R7 against release 1.0
   :header-rows: 1

   * - Stage
     - 1.0 (BL1, REL1's layout)
     - R7
   * - After the tree, of them on scan links
     - 4,236, 3,550
     - 997, 109
   * - On the global routes, of them on scan links
     - 4,361, 3,692
     - 461, 90
   * - Both, of them on scan links (targets at most 4,298 and 724)
     - 8,597, 7,242
     - 1,458, 199

``make check-views CHECKED_VIEWS=build/views`` on R7::

   PASS: outline and 211 pin shapes of 171 pins agree
   PASS: 316 port figures of build/views/fge_ss.lib agree with flat timing at SS within 1.0 ps (outputs 1% where more)
   PASS: 316 port figures of build/views/fge_ff.lib agree with flat timing at FF within 1.0 ps (outputs 1% where more)
   PASS: build/views/fge_func_ss.sdc implies a clock arrival of 237.831 ps, +0.000 ps from the mean of flat timing at SS (tolerance 1.0 ps)
   PASS: build/views/fge_func_ff.sdc implies a clock arrival of 172.149 ps, +0.000 ps from the mean of flat timing at FF (tolerance 1.0 ps)
   PASS: build/views/fge_shift_ss.sdc implies a clock arrival of 236.265 ps, -0.000 ps from the mean of flat timing at SS (tolerance 1.0 ps)
   PASS: build/views/fge_shift_ff.sdc implies a clock arrival of 171.664 ps, +0.000 ps from the mean of flat timing at FF (tolerance 1.0 ps)

The abstract and the pin table came out equal to the committed ones: the scan pins did not move, so the LEF,
``doc/pins.rst`` and the pin section of the integration notes stand. The Liberty models and the four
hand-off SDCs changed with the tree; the integration notes give the new mean arrivals.

DRC fault of R6
---------------

R6's one DRC marker (rule V1.S.2; run record Scan chains in tree order, section Sign-off of R6) was a VIA12
that the router dropped on the M1 of an ICGx6p67DC's CLK pin, 20.6 nm corner to corner from the cell's own V1
cut of that pin, where the deck asks 23 nm and the technology LEF gives the router 18 nm. Since e8484cc the route stage puts a V1 obstruction
grown by 5 nm over each of the 296,141 V1 cuts inside the standard cells (clock gates and scan flops) for the
detailed route only, and removes them before it writes its database. The router then keeps its cuts 18 nm
from the obstructions, 23 nm from the cuts. Detailed routing converged as in R6 (34,298 violations after the
first pass against 34,544; none after the eighth pass, where R6 had none after the sixth) in 55.9
minutes against 57.1.

``scripts/probes/v1_pairs.py`` counts, on a final GDS, the router and supply-grid cuts that stand closer
than a given distance to a cell cut. It does not tell the deck's aligned pairs (18 nm, V1.S.1) from its
corner pairs (23 nm, V1.S.2), so it measures the mechanism and judges nothing; DRC is sign-off's.

.. code-block:: text

   closer than     18 nm   20 nm   23 nm   27 nm    30 nm
   R6 (W9: 1 V1.S.2)   0     270     272   7,144  113,108
   R7                  0       0       0   6,838  112,804

Sign-off (W10)
--------------

``signoff run signoff/fge.toml -j 12 --record`` (signoff 1.6d) on R7 took 52 minutes and ended in::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 83 of the die's 414 windows; --seed draws others
   PASS  goals        5 of 5 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_sustained_samples=16384 bench_sustained_stalls=0 synth_cells=1.1575e+05 die_area_um2=39563
   core_area_um2=38701 cell_area_um2=17237 wire_length_um=7.4769e+05 power_mw=81.987 period_ns=0.941
   setup_slack_ns=0.00222 hold_slack_ns=0.001191 timed_endpoints=80381 exceptions=4 excepted_endpoints=0
   core_aspect=1.3002
   SIGNOFF PASS fge: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Every other check passed as well: size, design, structure, bench, coverage, crossings, placement, equiv,
grid, lvs, electrical, parasitics, corners, macros, gatesim, power, mutants, exceptions, constrained,
clocks, sdc, ir, routing and rtl. ``runs/signoff.csv`` now holds W10's figures in place of W6's.

.. code-block:: text

   slack    func SS setup +2.2 ps (u_shrink.lanes[0].shrink_lane.reached[11] to gain[4]), hold +5.8 ps;
            FF hold +1.2 ps (scan_in[14] to u_idct.row[114]/SI); TT hold +5.4 ps
            shift SS setup +2,719.5 ps; hold at FF +1.2 ps on the same path
   clocks   port registers within 23.9 ps of the mean at SS (cap 47.05 ps); clock pin slew 38.9 ps at TT
   electrical  worst slew 306.8 ps at SS, 316.4 ps at FF (u_ola.u_s1_gate.u_icg_4/SE, cap 320 ps);
            capacitance 19.34 fF (cap 23.04 fF)
   ir       VDD 1.22%, VSS 1.51% (cap 3%)
   drc      258 rules on 83 of 414 windows, no marker in a judged rule
   lvs, routing   no open, short or router marker

DRC, as in every sign-off run of this project, judged 83 of the die's 414 windows. The V1 probe above read
the whole GDS and found no router cut within 23 nm of a cell cut, so the windows left out hold no pair of the
kind that R6's marker was; the probe cannot speak for the deck's other rules there.

The worst slew is 3.6 ps under its cap, on the scan-enable pin of a clock gate in the overlap-add unit,
against 282.1 ps at FF in release 1.0 (W7). It is the buffered scan-enable tree, which the tree-order
stitching does not touch; its load moved with the placement of the gates.

``make final-checks`` on R7, with W10's SS extraction:

.. code-block:: text

   flop 19,402 sinks: insertion 211.7 to 255.7 ps, mean 237.8 ps, skew 44.1 ps; 15 macro pins 215.3 to 245.5 ps
   PASS insertion delay 255.7 ps within 350.0 ps
   PASS skew 44.1 ps within 80.0 ps
   UTILIZATION PASS: 56.5% of the core, cap 70.0%, starting 54.0%
   VT SHARE PASS: SLVT 2.63% of 121786 cells, cap 32%
   SCAN PASS: 16 chains shift their patterns      (final database; chains of 1,201 to 1,228 flops)

Power by group, from W10's power check with the scripts of BL1 (``scripts/baseline/baseline.sh power``):

.. list-table::
   :header-rows: 1

   * - Group (mW at TT)
     - 1.0 (BL1, W8)
     - R7 (W10)
   * - Clock network
     - 6.602 (2,995 cells)
     - 6.493 (2,977 cells)
   * - Sequential
     - 6.557
     - 6.567
   * - Combinational, hold buffers apart
     - 6.787 (97,766 cells)
     - 6.800 (97,797 cells)
   * - Hold buffers, every repair stage
     - 0.108 (8,761 cells)
     - 0.028 (1,610 cells)
   * - Macros, Liberty and 2 mW each from the limits
     - 62.099
     - 62.099
   * - Total
     - 82.153
     - 81.987

The routed design has 121,786 cells against 128,924 in 1.0, 7,138 fewer. The hold buffers of every repair
stage fell by 7,151 (8,761 to 1,610; 8,597 to 1,458 after the tree and on the global routes), the clock
network lost 18 cells and the rest of the logic gained 31 (repair of setup and slew on the longer
tree-order links among them), so the cells fell by the hold buffers removed less 13. Cell area is 17,237
um² against 17,757 (-520 um², -2.9%); wire length is 747,689 um against 732,310 (+15,379 um, +2.1%), for
the reasons given in R6's record.

Targets of release 1.1 on R7 and W10
------------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - R7, W10
     - Status
   * - Every sign-off check at its bar
     - SIGNOFF PASS, 28 checks (W10, a record run, not a release run)
     - met on R7; the release run is still to be made
   * - Hold buffers on scan links at most 10% of 1.0's 7,242
     - 199 (2.7%)
     - met
   * - All hold buffers at most half of 1.0's 8,596
     - 1,458 (17.0%)
     - met
   * - Routed cells below 128,924 by the hold buffers removed, less the cells that the stitching adds
     - 121,786: 7,151 hold buffers out, 13 other cells in
     - met
   * - Power at TT below 82.153 mW
     - 81.987 mW (-0.166 mW, clock network -0.109, hold buffers -0.080)
     - met
   * - Global-route stage against REL1's 110 minutes, same thread count
     - 33.5 minutes on 8 threads
     - met
   * - Equivalence, RTL match and gate-level runs; RTL of 1.0
     - pass (W10); ``rtl/`` unchanged since 96391b6
     - met
