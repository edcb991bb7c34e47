Third pass (R3, W3)
===================

R3 is the flow of cdc6c77 on the same netlist (S4): the supply straps on M7, M8 and M9 every 10.8 um instead of
21.6 um (``runs/ir_grid.rst``), the scan enable nets repaired after the tree and on the global routes, and hold
in scan shift repaired again on the global routes. Everything ran again from the floorplan on 8 threads
(detailed routing on 12).

.. code-block:: text

   stage            minutes
   floorplan        2.5
   scan             3.1
   global place     3.1
   place            7.8
   tree (T10)       6.0
   repair           13.2
   global route     43.4   setup -17.8 ps and hold -4.8 ps before repair, 621 cells added
   detailed route   61.0   32,639 violations after the first pass, none at the end
   fill, final      8.4

The global-route repair left setup at +5.0 ps and hold at +2.8 ps with no overflow; scan shift read +5.4 ps of
hold on the global routes before its repair.

Own checks on R3 (``make final-checks``, W3's SS parasitics):

.. code-block:: text

   PASS insertion delay 261.4 ps within 350.0 ps
   PASS skew 53.7 ps within 80.0 ps
   Port registers: 56, from -15.8 to +19.8 ps of the mean arrival 237.3 ps
   Clock pin slew at SS: at most 53.3 ps
   UTILIZATION PASS: 57.0% of the core, cap 70.0%, starting 54.0%
   VT SHARE PASS: SLVT 2.53% of 124680 cells, cap 32%
   SCAN PASS: 16 chains shift their patterns
   XCHECK PASS: no control output unknown after reset

Whole sign-off (W3)
-------------------

``make views``, ``make update-views`` and ``signoff run signoff/fge.toml -j 10 --record`` on R3 took 63 minutes
and ended in SIGNOFF FAIL: 26 checks pass; ir fails only because its pending row no longer has a miss to hold
(the row is removed since), and slack and electrical stay open.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Check
     - W1 on R1
     - W2 on R2
     - W3 on R3
   * - IR drop
     - VDD 3.45%, VSS 3.67%
     - VDD 3.44%, VSS 3.66%
     - VDD 1.14%, VSS 1.51% (met)
   * - Hold at FF
     - -6.0 ps, 55 endpoints
     - -5.8 ps, 12 endpoints
     - -1.6 ps, 4 endpoints (``scan_in`` ports to their first scan flops)
   * - Slew at SS
     - 19,854 pins, 1,389 ns
     - 79 pins, 539 ps
     - 36 pins, 541 ps
   * - Setup at SS
     - +20.3 ps
     - +8.0 ps
     - +9.5 ps
   * - Power
     - 85.5 mW
     - 81.9 mW
     - 81.9 mW

The drop is what the trial of I1 predicted to the digit, at the same nodes (the queue macros' terminals).

The slew misses are no longer the clock gates' scan enables. Seven of the 36 pins are the inputs of buffers on
the constant-0 net ``_107775_`` and its buffered copies: synthesis ties every constant-0 pin of the design with
one cell (``hilomap -singleton`` in ``flow/synth.tcl``), so one net runs from the line-buffer macros on the west
edge to the frame-totals macro on the east edge, and its far end sees 541 ps. The other 29 are within 25 ps of
the limit (scan enables of three clock gates, a few logic inputs); the repairs judge them on estimated wires.

The hold misses are the same ports as in W2, 4.2 ps better: the clock reaches ``u_resid.g_tile[8]`` 50 ps after
the register that sign-off takes as the ports' reference, and the repairs before routing leave a few ps.
