Second pass (P6, T11, R2, W2)
=============================

The second pass takes the same netlist (S4) through the flow of b507dbe: every port buffer starts at its pin,
``scan_en`` and ``test_mode`` are buffered, and the clock tree is the buffered H-tree of T10
(``runs/clock_tree.rst``). It answers three misses of the first whole run (W1): the clock caps, the slew of
``scan_en`` and the hold misses on scan links.

Placement and tree
------------------

P6 placed 117,065 cells with setup at SS +21.1 ps and hold at FF +4.6 ps. The port buffers were moved to
their pins (374 cells with the record output registers), and the lifted case analysis gave ``scan_en`` and
``test_mode`` 373 buffers on 4 nets:

.. code-block:: text

   Moved 374 port buffers and record output registers to their pins
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 373 buffers in 4 nets.

The T10 script on P6 (T11) placed 2,352 tree buffers and 179 gate copies:

.. code-block:: text

   insertion  min 230.8 ps  mean 257.7 ps  max 275.1 ps
   skew       44.3 ps  (15 macro clock pins from 237.9 to 257.1 ps)
   setup at SS  worst -75.4 ps  total -2890.0 ps  (before repair)
   hold at FF   worst -68.5 ps  total -13585.0 ps  (before repair)

The worst setup paths before repair end at clock-gate enables in ``u_idct``, whose gates now sit two levels
above their flops. The post-tree repair took setup to +15.0 ps and hold to +2.9 ps with 4,421 hold buffers,
of which 3,583 sit on scan links, against 7,542 for the T3 tree of R1.

Routing
-------

Global routing took 35 seconds against 23 minutes in R1, since ``scan_en`` no longer reaches 19,802 pins
from one driver. The repair on the global routes still took most of the 49-minute stage. It left setup at
+3.9 ps and hold at +4.8 ps with 637 cells, and no overflow (M2 at 52%). Detailed routing on twelve threads
went from 32,394 violations after the first pass to none, in 84 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1 (T3 tree)
     - R2 (T10 tree)
   * - Cells
     - 129,294
     - 124,694
   * - SLVT
     - 2.92%
     - 2.55%
   * - Utilization (cells, taps, macros)
     - 58.3%
     - 57.0%
   * - Hold buffers after the tree
     - 7,542 + 15
     - 4,421
   * - Insertion at SS, routed (own report, sign-off SPEF)
     - 292.8 to 392.5 ps
     - 208.7 to 264.5 ps
   * - Skew at SS, routed
     - 99.7 ps
     - 55.7 ps
   * - Port registers from the mean arrival
     - -19.0 to +35.4 ps
     - -15.1 to +24.1 ps
   * - Clock pin slew at SS
     - 58.4 ps
     - 53.5 ps

The own clock report on R2 with sign-off's SS parasitics passes both caps:

.. code-block:: text

   sinks     count    min ps   mean ps    max ps   skew ps
   flop      19402     208.7     237.2     264.5      55.7
   macro        15     216.1     228.8     235.9      19.8
   PASS insertion delay 264.5 ps within 350.0 ps
   PASS skew 55.7 ps within 80.0 ps

To sign R2 off, its databases were moved into the flow's build folder, and the R1 databases kept beside it.

Whole sign-off (W2)
-------------------

``signoff run signoff/fge.toml -j 10 --record`` on R2 took 56 minutes and ended in SIGNOFF OPEN: 25 checks
passed, and ir, slack and electrical are open. Setup is met at every corner in both modes (+8.0 ps at SS,
``u_idct.vertical.even[3][7]`` to ``u_idct.transpose.rows[4].columns[6].value[10]``), the records outputs
have +56.5 ps, and routing, DRC, LVS, equivalence, the RTL match, gate-level runs, structure, crossings,
clocks and power (81.9 mW on the workload at TT) pass.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - W1 on R1
     - W2 on R2
   * - Hold at FF
     - -6.0 ps, 55 endpoints (scan links)
     - -5.8 ps, 12 endpoints (``scan_in`` ports to their first scan flops)
   * - Slew
     - 19,854 pins on ``scan_en``, 1,389 ns
     - 79 pins, 539 ps against 320 ps
   * - IR drop
     - VDD 3.45%, VSS 3.67%
     - VDD 3.44%, VSS 3.66%
   * - Setup at SS
     - +20.3 ps
     - +8.0 ps
   * - Power
     - 85.5 mW
     - 81.9 mW

The slew misses are the scan enable pins of the clock gates that the tree copies. Placement buffered
``scan_en`` before the tree, and the copies hang on those buffers, whose load the post-tree repair could not
see under the case analysis. The repair stage now lifts it, as placement does.

The drop is not in the cells' grid. The worst supply terminals are those of Q3 and Q0 (24 mV), and Q2's is at
17.8 mV, while no cell in the south-west drops more than 4.7 mV. Each macro's 2 mW enters at its M4 supply
bars, which reach the core grid only through the M5 straps of the macro grid. The next change of the grid is
therefore over the queue macros.

Hand-off views
--------------

``make views`` built the abstract, both netlists, SPEF and the two Liberty models from R2's final database,
each corner in its own session (3 minutes each), and ``make check-views`` read them back:

.. code-block:: text

   PASS: outline and 191 pin shapes of 171 pins agree
   output late arrival      101            -0.72 ps  scan_out[0] (359.45, 358.73)
   PASS: 316 port figures of views/fge_ss.lib agree with flat timing at SS within 1.0 ps (outputs 1% where more)
   output early arrival     101            -0.66 ps  dn_tdata[8] (265.93, 265.27)
   PASS: 316 port figures of views/fge_ff.lib agree with flat timing at FF within 1.0 ps (outputs 1% where more)

The miss of the placed trial at ``dn_tlast`` (20 ps) is gone, since its port buffer now starts at its pin.
The LEF and both models are committed in ``views/``, and sign-off's rebuilt check passed on them. The post-tree
repair changed after R2 (1fd1072), so the next build's views will differ until ``make update-views`` takes them
in with that build's sign-off run.
