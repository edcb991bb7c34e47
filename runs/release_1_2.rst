Release 1.2 (R8, R9, REL2, W11)
===============================

Release 1.2 carries one RTL change, the record order of a frame's STATUS (design review, finding F1), on the
flow of release 1.1's work. Because the RTL changed, the block was laid out again by the whole flow. The runs
ran on this machine with the flow's 8 threads (12 for detailed routing), about twice as fast as the machine
of R7.

The RTL change
--------------

With the records port idle at a frame end, ``fge_rec`` chose the frame's HISTOGRAM, or the all-zero TOTALS of
a frame with no fitted region, before the frame's STATUS: the status snapshot is queued two clocks after
``frame_end``, and ``histogram_ready`` rises one clock after it. Commit 15d6849 holds the sequencer's choice
below READBACK while ``frame_end`` or the snapshot delay is set. The bench (c01e36c) fails every run in which a
frame's STATUS follows its HISTOGRAM or TOTALS, and the new run ``record_order`` also fails when a HISTOGRAM or
TOTALS comes before its frame's STATUS.

.. code-block:: text

   RTL before 15d6849   all 12 runs fail, e.g. record_order:
                        ERROR clock 10097: HISTOGRAM of frame 0 before its STATUS
                        ERROR clock 10131: STATUS of frame 0 after its HISTOGRAM or TOTALS
   RTL of 15d6849       all 12 runs pass (signoff --only lock,design,bench, 19 s)

``make function`` on c01e36c passed lock, design, bench, coverage and mutants, with the same two survivors as
before (the bin count's saturation and the fitter's update counter, design review M1).

Build R8: the whole flow of c01e36c
-----------------------------------

R8 is ``make final views`` in a clean clone of c01e36c with an empty build folder.

.. code-block:: text

   stage            minutes
   synthesis        1.9    116,194 cells by the stage's count
   floorplan        0.3
   scan             0.3
   global place     1.3    16 chains of 1,201 to 1,226 flops, 19,402 in all
   place            3.9
   tree             3.5    insertion 234.8 to 272.2 ps at SS before routing, skew 37.4 ps
   repair           5.8    setup -40.4 ps and hold -79.2 ps before repair; 1,235 hold buffers
   global route     20.0   setup -33.1 ps, hold -1.3 ps before repair; 738 cells added, 508 hold buffers
   detailed route   29.7   no violation at the end
   fill             3.0
   ECO              8.0    func setup -1.8 ps at SS, hold -2.2 ps at FF; 2 hold swaps; then 3.8 to apply
   final            4.4    database, GDS and picture
   views            9.4

The ECO stage could not mend setup. One endpoint, ``u_shrink.lanes[2].shrink_lane.gain[6]/D``, was 1.8 ps
short at SS, and the extraction also showed its D net over the capacitance limit:

.. code-block:: text

   _147480_/Y (AOI21x1_ASAP7_75t_SL)   limit 23.04 fF   cap 24.89 fF   slack -1.85 (VIOLATED)
      1   24.78  263.78   95.54 1053.76 ^ _147480_/Y (AOI21x1_ASAP7_75t_SL)
                 275.74   31.96 1085.72 ^ u_shrink.lanes[2].shrink_lane.gain[6]/D (SDFHx1_ASAP7_75t_L)
                                  -1.78   slack (VIOLATED)

The net runs 117 um, from the gain logic of lane 2 at x = 58 um to its gain flops at x = 175 um, beside the
lane's multipliers. Global placement put it so and no later stage moved either end. On the global routes it
read 21.3 fF (20.8 fF of wire), 17% under the extraction, and the global-route stage repairs slew with a 20%
margin but capacitance with none. The same class of path, from ``reached`` to ``gain`` in a shrink lane, was
the worst in R7 (+2.2 ps).

Two changes followed (commit fb0c8d6). The global-route repair takes a 20% capacitance margin beside its
slew margin. The ECO stage gains a setup step: an endpoint less than 3 ps above a setup miss at SS gets the
combinational cells of its worst path one flavour faster, each only where the hold slack at FF through it is
at least 15 ps. On R8's filled database the new ECO stage swapped 12 cells of the path above to SLVT and gave
setup +3.7 ps at SS and hold +0.1 ps at FF. The capacitance miss cannot be mended by a flavour swap, so the
layout was routed again from the global routes.

Build R9: R8 from the global routes, flow of fb0c8d6
----------------------------------------------------

R9 ran in R8's build folder after ``git pull`` to fb0c8d6, so the stages up to the repair after the tree are
R8's and the global route and everything after it ran again. A second clean clone of fb0c8d6 ran beside it
from synthesis, which slowed both, and was stopped at detailed routing once R9 had shown the fault below.
Its repair stage ended with the same cells as R8's (121,775, with 1,235 hold buffers) and the same chains.

.. code-block:: text

   stage            minutes (beside the second clone)
   global route     27.7   230 buffers from the slew and capacitance repair (227 in R8); 739 cells added,
                           506 hold buffers; setup +1.6 ps, hold +6.8 ps at the end of the stage
   detailed route   44.5   no violation at the end
   fill             3.8
   ECO              11.3   func setup +2.4 ps at SS, hold -3.1 ps at FF; 3 hold swaps; then 4.0 to apply

The capacitance margin mended the shrink gain path: setup at SS went from -1.8 ps to +2.4 ps before any swap.
Hold at FF now missed:

.. code-block:: text

   routed         func setup at SS 2.4 ps, hold at FF -3.1 ps; shift hold at FF 5.9 ps
   flavour swaps  0 for slew (faster), 3 for hold (slower), 0 for setup (faster)
   after the ECO  func setup at SS 2.4 ps, hold at FF -0.8 ps; shift hold at FF 5.9 ps

     -3.19 u_resid.g_tile[2].entry[20]/SI        (first flop of chain 1)
     -0.82 u_idct.transpose.rows[5].columns[7].value[1]/SI   (chain 13)
     -0.77 u_fdct.horizontal.even_sum[0][10]/SI  (chain 4)

   scan_in[1] (in)                  0.86   155.89   input external delay at the mean arrival, 155.03 ps
   hold2997/Y (BUFx2_ASAP7_75t_R)  11.24   167.13
   hold1795/Y (BUFx2_ASAP7_75t_R)  11.27   178.39
   scan_in_buffer_1/Y (BUFx2_ASAP7_75t_L)  11.52   189.91
   hold1796/Y (BUFx2_ASAP7_75t_R)  16.35   206.26
   u_resid.g_tile[2].entry[20]/SI   1.01   207.26   clock at the flop 195.68 ps, required 210.45 ps

All three are scan inputs, whose hold is timed in func against the mean arrival while the first flops of
their chains sit under leaves 40 ps later at FF. The global-route stage had repaired every endpoint to its 10
ps margin, and its worst after the last incremental route was +6.8 ps, so the extraction took scan_in[1]'s
path at least 10 ps lower. Their hold buffers are RVT already, so the ECO stage could only slow the port buffers. The worst
hold endpoint of R7 (W10, +1.2 ps at FF) was a scan input as well. Commit 7a08739 repairs the scan inputs
once more on the global routes with their minimum input delay 8 ps lower, which leaves the other endpoints
as they were.
