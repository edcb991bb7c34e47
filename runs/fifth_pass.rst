Fifth pass (R5, W6)
===================

R5 is the whole flow of 040fcef, run by ``make signoff`` from a clean clone with an empty build folder, on 8
threads (detailed routing on 12). It differs from R4 in two things:

- A slew margin of 20% in place of 10% in ``repair_design`` on the global routes (ae0df88). W4 left three
  scan-enable pins of the histogram unit's clock gates over the limit at FF, 333.8 ps at worst, on a branch
  whose wire sets the slew, so that a faster driver alone (E5) left them at 330.4 ps; the branch had been under
  the limit less 10% on the global routes.
- The flavour-swap ECO is applied in a session of its own (040fcef, ``runs/eco.rst``), since W5 showed that
  the ECO session's extraction rewrote the wires of every net.

Synthesis gave S4's cell count (115,748), and the clock tree and the global routes before their repair gave
R4's figures again, as a flow at a fixed thread count should. Placement took longer than in R4 because the CI
rehearsal C4 ran beside it.

.. code-block:: text

   stage            minutes
   synthesis        3.7    Yosys 3.1, link 0.6
   floorplan        0.6
   scan             0.6
   global place     2.7
   place            11.1
   tree             6.7    insertion 234.5 to 270.9 ps, skew 36.5 ps (placement estimate)
   repair           13.5
   global route     100.6  setup -21.6 ps and hold -2.3 ps before repair, 4,554 cells added
   detailed route   54.4   33,958 violations after the first pass, none at the end
   fill             6.5
   ECO              9.9    no swap; then 5.3 to apply the empty list
   final            6.7    database, GDS and picture
   views            8.1    one session at SS, one at FF

On the global routes ``repair_design`` found 117 pins over the slew limit less 20% (60 nets with 10% in R4)
and inserted 186 buffers in 90 nets and resized 48 cells. Setup repair then took the design from -26.7 ps to
+5.0 ps with 56 cells resized and 7 buffers, and hold repair found 4,422 endpoints and inserted 4,360 buffers
(4,329 in R4); scan shift needed one more. The stage ended with setup +5.0 ps, hold +8.5 ps and no overflow,
and took 101 minutes against R4's 77, most of it again in the incremental routing of the new cells' nets.

The ECO stage's extraction of the filled database read func setup +7.2 ps at SS, hold +3.7 ps at FF and
shift hold +6.1 ps, and found no pin within 5 ps of the slew limit at SS or at FF, so it chose no swap, and
the stage applied an empty list. The final database is the routed and filled layout as routed.

The make run was stopped once both views were written, before its own sign-off run: the committed views were
R4's, which ``rebuilt`` compares byte for byte, and the pending slew row would have failed a met check. The
views were taken into ``views/`` (a9b4a76), the slew row was removed, and the whole sign-off ran on R5's
database and views from that commit.

Own checks on R5 (``make final-checks``, W6's SS parasitics):

.. code-block:: text

   PASS insertion delay 254.6 ps within 350.0 ps
   PASS skew 46.0 ps within 80.0 ps
   Port registers: 55, from -11.2 to +9.4 ps of the mean arrival 235.9 ps
   Clock pin slew at SS: at most 52.6 ps (u_rec.u_status_queue.g_entry[1].stored[62]/CLK)
   UTILIZATION PASS: 57.8% of the core, cap 70.0%, starting 54.0%
   VT SHARE PASS: SLVT 2.48% of 128924 cells, cap 32%
   SCAN PASS: 16 chains shift their patterns
   XCHECK PASS: no control output unknown after reset

``make check-views`` on R5's views: the abstract's outline and 211 pin shapes of 171 pins agree with the GDS,
and 316 port figures of each model agree with flat timing within 1 ps (outputs within 1%), at SS and at FF.

Whole sign-off (W6)
-------------------

``signoff run signoff/fge.toml -j 12 --record`` on R5 at a9b4a76 took 56 minutes and ended in
``SIGNOFF PASS fge: 29 passed; not applicable: frozen, antenna, levels, faults, record``. It wrote
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28

   * - Check
     - W4 on R4
     - W6 on R5
   * - Setup at SS (func)
     - +5.6 ps
     - +7.2 ps, ``u_shrink.lanes[2]`` gain
   * - Hold at FF (func and shift)
     - +2.8 ps
     - +3.7 ps, a scan link of ``u_idct``
   * - Hold at SS (func and shift)
     - met
     - +23.0 ps
   * - Slew
     - 8 pins at SS, worst 328.4 ps; 3 at FF, worst 333.8 ps
     - none over: worst 289.2 ps at SS, 282.1 ps at FF (a clock gate's SE pin), against 320 ps
   * - Capacitance
     - met
     - worst 20.5 fF at FF against 23.04 fF
   * - Clock (sign-off)
     - pass
     - clock pin slew at most 39.7 ps at TT (60 ps); port registers within 13.6 ps of the mean at SS (47.1 ps)
   * - IR drop
     - VDD 1.18%, VSS 1.51%
     - VDD 1.18%, VSS 1.51% (VSS worst at the queue macro Q2)
   * - Power (TT, workload)
     - 82.1 mW
     - 82.2 mW
   * - DRC, LVS, routing
     - pass
     - pass: no wire missing from the GDS, no open or short of 129,642 nets, DRC on 83 of 414 windows
   * - Equivalence, gate-level runs, mutants
     - pass
     - pass, with the two known survivors

The slew of the scan-enable branch that W4 and W5 left over the limit is gone from the report: the 20% margin
split it on the global routes, and the worst slew of the whole design is now 31 ps under the limit at SS and
38 ps under it at FF. This closes the electrical class after three attempts on it (R4: tie cells and a 10%
margin, 36 to 8 pins; E5: flavour swaps, SS met and 3 pins left at FF; R5: a 20% margin, none left).
