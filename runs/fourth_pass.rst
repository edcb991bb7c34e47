Fourth pass (R4, W4)
====================

R4 is the flow of 83463ee on the same netlist (S4). It changes two things, each at the cause that W3 showed:

- One tie cell for each load. Synthesis ties every constant to a single cell (``hilomap -singleton``), and in
  R3 its constant-0 net ran from the west line buffers to the frame-totals macro on the east edge, 541 ps at its
  far end against 320 ps. The floorplan now runs ``repair_tie_fanout`` for the low and the high tie cell: 74
  and 384 new tie cells, 458 in all, which global placement puts beside their loads.
- Margins on the global routes, the last repair before routing: a slew margin of 10% in ``repair_design``
  (29 pins of W3 were within 25 ps over the limit), and 10 ps of hold margin in place of 5 ps, in func and in
  shift (W3 missed hold by up to 1.6 ps at 4 endpoints that the global routes had put above 5 ps).

Everything ran again from the floorplan on 8 threads (detailed routing on 12):

.. code-block:: text

   stage            minutes
   floorplan        0.8
   scan             0.7
   global place     2.6
   place            7.4
   tree             5.8   insertion 234.5 to 270.9 ps, skew 36.5 ps (placement estimate)
   repair           12.3
   global route     77.1  setup -21.6 ps and hold -2.3 ps before repair, 4,471 cells added
   detailed route   55.1  34,350 violations after the first pass, none at the end
   fill, final      8.3

On the global routes ``repair_design`` found 60 nets over the slew limit less its margin and inserted 134
buffers. With 10 ps of margin, hold repair found 4,409 endpoints and inserted 4,329 buffers (1.4% of the
area), against 621 cells for all of R3's repair at this stage; shift hold then needed one more. The stage took
77 minutes in place of 43, most of it in the incremental routing of the new buffers' nets. It left setup at
+5.2 ps and hold at +8.9 ps with no overflow.

Own checks on R4 (``make final-checks``, W4's SS parasitics):

.. code-block:: text

   PASS insertion delay 254.2 ps within 350.0 ps
   PASS skew 42.9 ps within 80.0 ps
   Port registers: 55, from -10.8 to +9.1 ps of the mean arrival 236.4 ps
   Clock pin slew at SS: at most 51.7 ps (u_linebuf.g_buffer[7].row[20]/CLK)
   UTILIZATION PASS: 57.8% of the core, cap 70.0%, starting 54.0%
   VT SHARE PASS: SLVT 2.48% of 128841 cells, cap 32%
   SCAN PASS: 16 chains shift their patterns
   XCHECK PASS: no control output unknown after reset

Whole sign-off (W4)
-------------------

``make views``, ``make update-views`` and ``signoff run signoff/fge.toml -j 10 --record`` on R4 took 49
minutes and ended in SIGNOFF FAIL with 28 checks passed and one failed, electrical. The pending rows of hold
and slew were taken out before the run, so that a met check would not fail for its row.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Check
     - W2 on R2
     - W3 on R3
     - W4 on R4
   * - Setup at SS
     - +8.0 ps
     - +9.5 ps
     - +5.6 ps (met)
   * - Hold at FF
     - -5.8 ps, 12 endpoints
     - -1.6 ps, 4 endpoints
     - +2.8 ps (met), shift +2.8 ps
   * - Slew
     - 79 pins (scan enable)
     - 36 pins at SS, worst 541 ps (tie net)
     - 8 pins at SS, worst 328.4 ps; 3 at FF, worst 333.8 ps
   * - IR drop
     - VDD 3.44%, VSS 3.66%
     - VDD 1.14%, VSS 1.51%
     - VDD 1.18%, VSS 1.51% (met)
   * - Power (TT, workload)
     - 81.9 mW
     - 81.9 mW
     - 82.1 mW
   * - Clock (own report)
     - 208.7 to 264.5 ps, skew 55.7 ps
     - 207.6 to 261.4 ps, skew 53.7 ps
     - 211.3 to 254.2 ps, skew 42.9 ps

The tie net is gone from the slew report, and hold is met in both modes at every corner. The 8 pins over the
slew limit at SS lie on two nets, read on W4's SS parasitics in a session of OpenSTA:

.. code-block:: text

   net1441    scan enable branch, driver load_slew1442 (BUFx24, RVT), 72 loads, 35.2 fF of wire
              u_hist.u_shadow_gate.u_icg_2/SE 328.4 ps, u_icg_4/SE 325.7 ps, u_icg_7/SE 320.8 ps;
              the clock gates sit 18 to 39 um west of the driver
   _009238_   u_covar.element[53]/QN (SDFHx1, LVT), 9 loads over 47 um, 19.3 fF of wire
              QN 236.3 ps; _157079_/A2 323.5 ps, _145304_/B 323.5 ps, _154836_/A2 322.8 ps,
              _154475_/A2 322.1 ps, _156138_/A2 320.7 ps

Both nets were under the limit less 10% on the global routes, and the routed wire took them over, by 8.4 ps at
most. The same session found no pin over the limit at SS once the buffer was made SLVT and the flop SLVT
(``replace_cell``, a what-if, not written).
