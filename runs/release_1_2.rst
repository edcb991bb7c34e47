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

Release run REL2 and its sign-off W11
-------------------------------------

REL2 is ``make final views`` in a clean clone of 7a08739, beside the main checkout, with an empty build
folder. Its first stages ran beside the CI rehearsal C10 and took longer than R8's on the same inputs; the
two ``views`` sessions ran side by side. Its chain report is byte for byte R8's, and its repair stage added
the same cells as R8's.

.. code-block:: text

   stage            minutes
   synthesis        2.8    116,194 cells by the stage's count
   floorplan        0.5
   scan             0.5
   global place     1.9    the same 16 chains as R8
   place            5.8
   tree             5.4
   repair           9.1    1,235 hold buffers (95 on scan links), as in R8
   global route     29.4   746 cells added; 506 hold buffers, then 7 more on the scan inputs (96 on scan
                           links); setup +1.6 ps, hold +6.8 ps at the end of the stage
   detailed route   40.4   34,518 violations after the first pass, none at the end
   fill             4.0
   ECO              7.7    func setup +9.0 ps at SS, hold +3.9 ps at FF, shift hold +5.9 ps; no swap;
                           then 3.6 to apply
   final            4.2    database, GDS and picture
   views            4.5    the SS and FF sessions side by side

The scan-input repair added 7 hold buffers on the global routes, and the worst hold endpoint after routing is
no longer a scan input but a register of the forward DCT (+3.9 ps). ``make update-views VIEWS_RUN=REL2``
then took REL2's views into commit 60a7ec3 (the LEF came out unchanged), and the clone was brought to that
commit by ``git pull``, which changes no input of the flow. W11 is ``signoff run signoff/fge.toml -j 14
--release`` in that clone, followed by ``make final-checks``: the steps of ``make signoff
SIGNOFF_FLAGS=--release`` after the views, which ``make signoff`` would have written again from the same
database.

``scripts/probes/v1_pairs.py`` on REL2's GDS: of 3,767,114 router and grid cuts, none lies within 23 nm of
one of the 295,773 V1 cuts inside the cells (6,932 within 27 nm).

W11 took 31 minutes and ended in::

   PASS  rebuilt      3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 83 of the die's 414 windows; --seed draws others
   PASS  record       17 of 17 items passed
   figures: bench_sustained_samples=16384 bench_sustained_stalls=0 synth_cells=1.1619e+05 die_area_um2=39563
   core_area_um2=38701 cell_area_um2=17294 wire_length_um=7.4924e+05 power_mw=81.833 period_ns=0.941
   setup_slack_ns=0.008966 hold_slack_ns=0.00394 timed_endpoints=80381 exceptions=4 excepted_endpoints=0
   core_aspect=1.3002
   SIGNOFF PASS fge: 30 passed; not applicable: frozen, antenna, levels, faults

Every other check passed as well: lock, size, structure, bench (12 runs), design, placement, crossings,
equiv, coverage, grid, lvs, macros, mutants (the same two survivors), gatesim, power, electrical,
parasitics, corners, ir, exceptions, constrained, clocks, sdc, routing, rtl and goals. The record check
compared REL2's figures with W10's ``runs/signoff.csv`` and found them within 2%, so the file was not
written again.

.. code-block:: text

   slack    func SS setup +9.0 ps (u_idct.vertical.even[3][3] to u_idct.transpose.rows[4].columns[7].value[10]),
            hold +26.7 ps; FF hold +3.9 ps (u_fdct.vertical.even_difference[0][31] to
            u_fdct.transpose.rows[4].columns[1].value[6]/SI); TT hold +14.7 ps
            shift SS setup +2,723.2 ps; hold at FF +3.9 ps on the same path
   clocks   port registers within 19.3 ps of the mean at SS (cap 47.05 ps); clock pin slew 42.4 ps at TT
   electrical  worst slew 309.7 ps at SS (_158011_/A2), 285.4 ps at FF (cap 320 ps);
            capacitance 19.24 fF (cap 23.04 fF)
   ir       VDD 1.14%, VSS 1.50% (cap 3%), worst at the queue macro Q2
   power    81.83 mW at TT on the workload
   drc      258 rules on 83 of 414 windows, no marker in a judged rule
   lvs, routing   no open, short or router marker

``make check-views`` on REL2's views passed its seven read-backs (the abstract against the GDS, both models
against flat timing, and the four hand-off SDCs against the mean arrivals).

``make final-checks`` on REL2, with W11's SS extraction:

.. code-block:: text

   flop 19,402 sinks: insertion 208.6 to 254.2 ps, mean 236.0 ps, skew 45.6 ps; 15 macro pins 215.0 to 242.9 ps
   PASS insertion delay 254.2 ps within 350.0 ps
   PASS skew 45.6 ps within 80.0 ps
   UTILIZATION PASS: 56.6% of the core, cap 70.0%, starting 54.1%
   VT SHARE PASS: SLVT 2.69% of 122521 cells, cap 32%
   SCAN PASS: 16 chains shift their patterns      (final database; chains of 1,201 to 1,226 flops)
   XCHECK PASS: no control output unknown after reset

Against R7 (1.1's build, W10), REL2 has 735 more cells (122,521), 57 um² more cell area (17,294 um²), 1,551
um more wire (749,240 um) and 0.154 mW less power (81.833 mW). Its hold buffers number 1,748 (191 on scan
links) against 1,458 (199), still well inside the targets of 1.1's work (4,298 and 724). What was not
checked: the record was not written again, since the record check passed on W10's file; sign-off's DRC
judged 83 of 414 windows, and only the V1 probe read the whole GDS.
