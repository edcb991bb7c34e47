Runs
====

Every run that decided something is listed here with the commit it ran on, and has a short record beside this
table. Figures in the README name the run they come from. Timing figures after placement use ideal clocks,
with the functional SDC at SS (setup, 5% derate, 10% on the macros, 28 ps uncertainty) and at FF (hold, 8 ps).

.. list-table::
   :header-rows: 1
   :widths: 6 16 14 9 7 9 8 6 10 15

   * - Run
     - Commit
     - Stage reached
     - WNS SS (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Cells
     - Area, utilization
   * - S1
     - between 9d3fa7a and c61dbe1, ``LANES`` = 6
     - synthesis
     -
     -
     -
     -
     -
     - 120,003
     -
   * - P1
     - same as S1
     - detailed placement
     - +5.7
     - 0
     - +4.9
     -
     -
     - not recorded
     - 226.0 x 173.9 um, 54.0%
   * - S2
     - 96ac160, ``LANES`` = 4
     - synthesis
     -
     -
     -
     -
     -
     - 116,169
     -
   * - S3
     - 96ac160 with ``LANES`` = 6
     - synthesis
     -
     -
     -
     -
     -
     - 122,189
     -
   * - P2
     - 96ac160 RTL, flow of 9da8eb2
     - detailed placement
     - +2.0
     - 0
     - +5.4
     -
     -
     - 117,047
     - 224.3 x 172.5 um, 54.0%
   * - B1
     - 96ac160
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     -
   * - P3
     - de6c23d, clean clone
     - detailed placement
     - +1.0
     - 0
     - +4.3
     -
     -
     - 117,097
     - 224.3 x 172.5 um, 54.0%
   * - P4
     - d92a829 RTL, flow of the next commit, clean clone
     - detailed placement
     - -0.7
     - -3.0
     - +5.2
     -
     -
     - 117,551
     - 224.3 x 172.5 um, 54.0%
   * - T3
     - P2's database, flow/cts.tcl of the next commit
     - clock tree and post-tree repair
     - -7.9
     - -21.3
     - +1.1
     -
     -
     -
     - insertion 375.3 ps max, skew 82.7 ps
   * - C1
     - de6c23d, clean clone
     - CI: function checks, global placement, early sign-off, own checks
     -
     -
     -
     -
     -
     - 116,169
     - 224.3 x 172.5 um, 54.0%
   * - C2
     - d92a829, clean clone
     - CI: function checks, global placement, early sign-off, own checks
     -
     -
     -
     -
     -
     - 116,169
     - 224.3 x 172.5 um, 54.0%
   * - S4
     - 537dc90
     - synthesis
     -
     -
     -
     -
     -
     - 115,748
     -
   * - P5
     - 40b3210 (RTL of 537dc90)
     - detailed placement
     - +21.1
     - 0
     - +4.6
     -
     -
     - 116,689
     - 224.3 x 172.5 um, 54.0%
   * - R1
     - P5 with the T3 tree of 33e69f8, stages of 63f7475
     - routed, filled, GDS
     - +2.9 (global route)
     - 0
     - +4.7 (global route)
     - 0
     - 0 (router)
     - 129,294
     - 58.3%, insertion 392.5 ps max, skew 99.7 ps
   * - W1
     - R1, configuration of 63f7475
     - whole sign-off
     - met
     - 0
     - -6.0 (FF)
     -
     - 0 judged
     - 129,294
     - IR drop 3.45% VDD, 3.67% VSS
   * - P6
     - b507dbe
     - detailed placement
     - +21.1
     - 0
     - +4.6
     -
     -
     - 117,065
     - 224.3 x 172.5 um, 54.0%
   * - T11
     - P6 with flow/cts.tcl of 3932300 (T10), repair and global route of b507dbe
     - global route
     - +3.9
     - 0
     - +4.8
     - 0
     -
     -
     - insertion 230.8 to 275.1 ps, skew 44.3 ps before routing
   * - R2
     - P6, T11, stages of b507dbe
     - routed, filled, GDS
     - +3.9 (global route)
     - 0
     - +4.8 (global route)
     - 0
     - 0 (router)
     - 124,694
     - 57.0%, insertion 264.5 ps max, skew 55.7 ps
   * - W2
     - R2, configuration of b507dbe
     - whole sign-off
     - +8.0
     - 0
     - -5.8 (FF)
     -
     - 0 judged
     - 124,694
     - IR drop 3.44% VDD, 3.66% VSS
   * - I1
     - cdc6c77 (trial on R2's global-route database)
     - supply grid and drop solve
     -
     -
     -
     -
     -
     - 124,694
     - drop 1.14% VDD, 1.51% VSS with M7 to M9 every 10.8 um
   * - R3
     - cdc6c77
     - GDS
     - +5.0 (global route)
     - 0
     - +2.8 (global route)
     - 0
     - 0 (router)
     - 124,680
     - 57.0%, insertion 261.4 ps max, skew 53.7 ps
   * - W3
     - R3, configuration of cdc6c77
     - whole sign-off
     - +9.5
     - 0
     - -1.6 (FF)
     -
     - 0 judged
     - 124,680
     - IR drop 1.14% VDD, 1.51% VSS
   * - R4
     - 83463ee
     - GDS
     - +5.2 (global route)
     - 0
     - +8.9 (global route)
     - 0
     - 0 (router)
     - 128,841
     - 57.8%, insertion 254.2 ps max, skew 42.9 ps
   * - W4
     - R4, configuration of 83463ee
     - whole sign-off
     - +5.6
     - 0
     - +2.8 (FF)
     -
     - 0 judged
     - 128,841
     - slew 8 pins at SS, worst 328.4 ps; IR drop 1.18% VDD, 1.51% VSS
   * - E2, E3
     - flow/eco.tcl before this commit's, on R2 and R3
     - ECO with added cells, stopped in detailed routing
     - +8.0, +9.5 (own extraction)
     -
     - -5.1, -1.6 (own extraction)
     -
     - millions (router)
     -
     - the router routes every net again
   * - E4
     - 84abec0 (the flow/eco.tcl of E4 without its slew count line, and with clock drivers kept from slew swaps), on R3
     - ECO by threshold flavour, no routing
     - +9.5 (own extraction)
     -
     - -1.3 (own extraction)
     -
     -
     - 124,680
     - 9 swaps; not signed off
   * - C3
     - f35d3a1, clean clone
     - CI: function checks, global placement, early sign-off, own checks
     -
     -
     -
     -
     -
     - 115,748
     - 224.3 x 172.5 um, 54.0%
   * - C4
     - ad95ab6, clean clone
     - CI: function checks, global placement, early sign-off, own checks
     -
     -
     -
     -
     -
     - 115,748
     - 6 passed in 19 minutes; under env -i synthesis hung in ABC until TERM=xterm
   * - C5
     - 7bed814, clean clone, ``env -i``
     - CI: function checks, global placement, early sign-off, own checks
     -
     -
     -
     -
     -
     - 115,748
     - 6 passed in 20 minutes with TERM unset
   * - C6
     - 12d51d8, clean clone, ``env -i``
     - CI: function checks, global placement, early sign-off, own checks
     -
     -
     -
     -
     -
     - 115,748
     - 6 passed in 14 minutes, after the release records
   * - C7
     - 920bf56, clean clone, ``env -i``
     - CI: function checks, global placement, early sign-off, own checks
     -
     -
     -
     -
     -
     - 115,748
     - 6 passed in 16 minutes, chains in tree order
   * - C8
     - 337074b, clean clone, ``env -i``
     - CI: function checks, global placement, early sign-off, own checks
     -
     -
     -
     -
     -
     - 115,748
     - 6 passed in 14 minutes
   * - C9
     - d08d761, clean clone, ``env -i``
     - CI: function checks, global placement, early sign-off, own checks
     -
     -
     -
     -
     -
     - 115,748
     - 6 passed in 18 minutes
   * - C10
     - 7a08739, clean clone, ``env -i``
     - CI: function checks, global placement, early sign-off, own checks
     -
     -
     -
     -
     -
     - 116,194
     - 6 passed in 12 minutes
   * - C11
     - dc920e5, clean clone, ``env -i``
     - CI: function checks, global placement, early sign-off, own checks
     -
     -
     -
     -
     -
     - 116,194
     - 6 passed in 9 minutes
   * - C12
     - 64e07e1, clean clone, ``env -i``
     - CI: function checks, global placement, early sign-off, own checks
     -
     -
     -
     -
     -
     - 116,194
     - 6 passed in 12 minutes
   * - E5
     - 0fba6ed (try 1) and 772cf20 (try 2), on R4
     - ECO by threshold flavour, no routing
     - +5.6 (own extraction)
     - 0
     - +2.8 (own extraction)
     -
     -
     - 128,841
     - 1 swap, then 3 swaps; what-if on W4's parasitics: slew 0 pins at SS, 3 at FF, worst 330.4 ps
   * - W5
     - R4 with E5 try 2, configuration of 6abae67
     - whole sign-off
     - +5.6
     - 0
     - +2.8 (FF)
     -
     - fail: 26,368 V1.M2.EN.2 and others
     - 128,841
     - SIGNOFF FAIL: LVS and DRC from the ECO session's rewritten wires; slew OPEN, 3 pins at FF, 330.4 ps

   * - R5
     - 040fcef, clean clone, ``make signoff``
     - final database and views
     - +7.2 (ECO stage's extraction)
     - 0
     - +3.7 (FF)
     - 0
     - 0 (router)
     - 128,924
     - 57.8%, slew margin 20% on the global routes, no ECO swap
   * - W6
     - R5, configuration of a9b4a76
     - whole sign-off
     - +7.2
     - 0
     - +3.7 (FF)
     -
     - pass
     - 128,924
     - SIGNOFF PASS, 29 checks; worst slew 289.2 ps; IR drop 1.18% VDD, 1.51% VSS; 82.2 mW
   * - REL1
     - 96391b6, clean clone, ``make final`` and the views (release 1.0)
     - final database and views
     - +7.2 (ECO stage's extraction)
     - 0
     - +3.7 (FF)
     - 0
     - 0 (router)
     - 128,924
     - 57.8%; final DEF, picture and views equal R5's
   * - W7
     - REL1, 96391b6
     - release sign-off (``--release``)
     - +7.2
     - 0
     - +3.7 (FF)
     -
     - pass
     - 128,924
     - SIGNOFF PASS, 30 checks with the record; figures equal W6's
   * - BL1
     - d7b0d52 (flow of 96391b6), clean clone, ``make final``
     - final database; hold and power baseline
     - +7.2 (ECO stage's extraction)
     - 0
     - +3.7 (FF)
     - 0
     - 0 (router)
     - 128,924
     - rebuild of REL1, final picture equal; hold buffers by class, drift and power by group
   * - W8
     - BL1, d7b0d52
     - sign-off of the power and timing groups
     - +7.2
     - 0
     - +3.7 (FF)
     -
     -
     - 128,924
     - SIGNOFF PARTIAL, 9 passed; 82.153 mW, equal to W7
   * - T12
     - working copy of 6269ef1
     - clock tree
     - -126.6 (before repair)
     -
     - -124.0 (before repair)
     -
     -
     -
     - tree planned before the record registers moved: skew 88.8 ps
   * - R6
     - working copy of 78c398c, 6 threads
     - final database
     - +3.2 (ECO stage's extraction)
     - 0
     - +1.8 (FF)
     - 0
     - 0 (router)
     - 121,523
     - tree-order chains; 1,195 hold buffers (8,597 in BL1)
   * - W9
     - R6, 78c398c
     - sign-off without record, rebuilt and the function group
     - +3.2
     - 0
     - +1.2 (FF)
     -
     - 1 (V1.S.2)
     - 121,523
     - SIGNOFF FAIL, 21 passed; drc, and goals without the bench; 81.985 mW
   * - R7
     - clean clone of 686e50b, brought to e8484cc before detailed routing; 8 threads
     - final database and views
     - +2.2 (ECO stage's extraction)
     - 0
     - +1.2 (FF)
     - 0
     - 0 (router)
     - 121,786
     - V1 obstructions over cell cuts; 1,458 hold buffers (199 on scan links); global route 33.5 min
   * - W10
     - R7, views of 61673f1
     - whole sign-off, ``--record``
     - +2.2
     - 0
     - +1.2 (FF)
     -
     - 0
     - 121,786
     - SIGNOFF PASS, 28 passed; 81.987 mW; writes runs/signoff.csv
   * - R8
     - c01e36c, clean clone, 8 threads
     - final database and views
     - -1.8 (ECO stage's extraction)
     -
     - +0.1 (FF)
     - 0
     - 0 (router)
     - not recorded
     - record-order RTL; shrink gain net 24.9 fF over its 23.04 fF limit
   * - R9
     - R8 from the global routes, fb0c8d6
     - final database
     - +2.4 (ECO stage's extraction)
     -
     - -0.8 (FF)
     - 0
     - 0 (router)
     - not recorded
     - capacitance margin and setup swaps; scan inputs short of hold
   * - REL2
     - 7a08739, clean clone, 8 threads; views taken at 60a7ec3
     - final database and views
     - +9.0 (ECO stage's extraction)
     - 0
     - +3.9 (FF)
     - 0
     - 0 (router)
     - 122,521
     - release 1.2's layout; scan inputs repaired with 8 ps more; 1,748 hold buffers
   * - W11
     - REL2, clone brought to 60a7ec3
     - whole sign-off, ``--release``
     - +9.0
     - 0
     - +3.9 (FF)
     -
     - 0
     - 122,521
     - SIGNOFF PASS, 30 passed; 81.833 mW; record within 2% of W10's file
   * - PB1
     - 15d6849's RTL (as in dc920e5), probe bench, ``LANES`` = 4 and 8
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - record timings at the ports for the interface specification
   * - REL3
     - dc920e5, clean clone, 8 threads
     - final database and views
     - +9.0 (ECO stage's extraction)
     - 0
     - +3.9 (FF)
     - 0
     - 0 (router)
     - 122,521
     - release 1.3's layout; REL2's layout byte for byte (DEF, views)
   * - W12
     - REL3, clone at dc920e5
     - whole sign-off, ``--release``
     - +9.0
     - 0
     - +3.9 (FF)
     -
     - 0
     - 122,521
     - SIGNOFF PASS, 30 passed; 81.833 mW; record within 2% of W10's file
   * - PB2
     - 15d6849's RTL (as in 64e07e1), probe bench, ``LANES`` = 4 and 8
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - an offending beat in place of a plane's last beat, all-zero totals after a reset
   * - REL4
     - 64e07e1, clean clone, 8 threads
     - final database and views
     - +4.8 (ECO stage's extraction)
     - 0
     - +4.1 (FF)
     - 0
     - 0 (router)
     - 122,521
     - not REL3's layout: same cells and places, other wires; models up to 3.6 ps apart
   * - W13
     - REL4, clone at 64e07e1
     - whole sign-off, ``--release``
     - +4.8
     - 0
     - +4.1 (FF)
     -
     - 0
     - 122,521
     - SIGNOFF FAIL on rebuilt views only, 29 passed; 81.834 mW
   * - RP1
     - 64e07e1, from REL3's global placement, 8 threads
     - place stage, five times
     -
     -
     -
     -
     -
     -
     - repeats for one environment; ``env -i`` gives REL3's database, REL4's shell environment REL4's
   * - R10
     - 64e07e1, clean clone, ``env -i``, 8 threads
     - final database and views
     - +4.8 (ECO stage's extraction)
     - 0
     - +4.1 (FF)
     - 0
     - 0 (router)
     - 122,521
     - REL4's final DEF and views byte for byte, not REL3's
   * - W14
     - REL3's build copied, clean clone at 64e07e1
     - whole sign-off, ``--release``
     - +9.0
     - 0
     - +3.9 (FF)
     -
     - 0
     - 122,521
     - SIGNOFF PASS, 30 passed; 81.833 mW; release 1.4's sign-off

Records:

- ``integration.rst``: first integrated bench runs (B0), four failures and their causes.
- ``first_synthesis.rst``: S1, S2 and S3, the cell count and the ``LANES`` choice.
- ``global_placement.rst``: P1 and P2, timing-driven global placement turned off.
- ``mutants.rst``: B1, the surviving mutants and the tests that now catch them.
- ``reset_check.rst``: the four-state reset check and the reset of the denoised sideband.
- ``clock_tree.rst``: T1 to T3, the first clock trees and why they miss the caps.
- ``ci_rehearsal.rst``: C1 to C11, the whole CI from a clean clone, and the function figures it gave.
- ``own_checks.rst``: the project's own checks, each on a bad input and on a good one.
- ``first_full_pass.rst``: S4, P5, R1 and W1, the first routed layout and its whole sign-off run.
- ``second_pass.rst``: P6, T11, R2 and W2, the routed H-tree with the buffered scan enable and its whole
  sign-off run.
- ``eco.rst``: E1 to E5 and W5, the ECO stage: detailed routing of added cells, the flavour-swap ECO, and
  its application in a session of its own.
- ``ir_grid.rst``: I1, the supply grid over the queue macros.
- ``third_pass.rst``: R3 and W3, the denser upper grid, and the whole sign-off run.
- ``fourth_pass.rst``: R4 and W4, one tie cell for each load and margins on the global routes.
- ``fifth_pass.rst``: R5 and W6, the 20% slew margin and the whole sign-off run that passed.
- ``closure.rst``: every class from W1 to W6, its cause and its fix.
- ``release.rst``: REL1 and W7, release 1.0 from a clean clone and its release sign-off.
- ``baseline.rst``: BL1 and W8, the hold buffers, hold drift and power of the 1.0 layout that release 1.1 is
  measured against.
- ``tree_order_scan.rst``: T12, R6 and W9, the scan chains in the order of the clock tree, and the first
  whole flow and sign-off of release 1.1's work.
- ``release_1_1.rst``: R7 and W10, the build of release 1.1 with the route stage's V1 fix, its views and its
  record run.
- ``release_1_2.rst``: R8, R9, REL2 and W11, the record-order fix of the RTL laid out again, the capacitance
  and scan-input hold repairs it needed, and the release run of 1.2.
- ``release_1_3.rst``: PB1, REL3 and W12, three record timings of the interface specification measured at
  the ports, and the release run of 1.3.
- ``release_1_4.rst``: PB2, REL4 and W13, an offending beat in place of a plane's last beat and the totals
  after a reset measured at the ports, and the release run of 1.4.
