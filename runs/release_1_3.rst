Release 1.3 (PB1, REL3, W12)
============================

Release 1.3 changes only the interface specification. Three record timings in it did not match the block,
and the text now states what the block does. The RTL, the testbench and every input of the flow are those of
release 1.2, and the release was built again from a clean clone and signed off as usual.

Probe PB1: record timings at the ports
--------------------------------------

PB1 measured the three cases at the ports of 15d6849's RTL, which is release 1.2's, with a probe bench
driving ``fge`` under Verilator at ``LANES`` = 4 and 8. The probe bench is not kept in the repository. Its
stimulus is the one below, and both ``LANES`` values gave the same clocks. Every case starts with ``rst_n``
low for 4 clocks, ``dn_tready`` high, and the configuration beats HEIGHT = 16, STRIPES = 1 and FLAT_MULT = 0.
R is the clock in which ``smp_tready`` rises at the end of the drain, and clocks are counted in rising
edges.

1. A record boundary just before a STATUS. Frames f and f+1 are each one frame-start beat with plane code Cb,
   so each ends by error (c) with an empty plane. ``rec_tready`` falls while beat 1 of frame f's STATUS is
   offered and rises again at one of 61 clocks, which puts the last beat of that STATUS at clock L.
   Frame f's HISTOGRAM was waiting at every L.

   .. code-block:: text

      L = R-26 to R-3    next record: HISTOGRAM of frame f
      L = R-2 to R+34    next record: STATUS of frame f+1 (ready at R+1)

   The records sequencer chooses nothing below READBACK while a frame end or its snapshot delay is set, and
   that begins 2 clocks before the STATUS is ready. This hold keeps a frame's STATUS ahead of its own
   HISTOGRAM and TOTALS (design review, finding F1). The section Order now states it.

2. A READ taken in the clock after a stream error's offending beat. One frame of 300 luma beats ends with
   ``smp_tlast`` on beat 300 (error (a)), and a READ beat (address 0xFF) follows in the next clock, which
   ``smp_tready`` still accepts.

   .. code-block:: text

      300 luma beats     smp_tready low for 60 clocks; STATUS header at R+3, READBACK header at R+9
      2,344 luma beats   READBACK header at R+9, 1,686 clocks after the READ was taken

   With an earlier frame's HISTOGRAM held by ``rec_tready`` so that its last beat was first offered at
   R+k (k = -8 to 7), the next record was TOTALS of the earlier frame for k up to -3, the STATUS for k = -2 to
   2, and the READBACK from k = 3. The request is therefore ready 3 clocks after ``smp_tready`` rises, not 3
   clocks after the READ was taken. The READBACK row now says so.

3. An error (b) beat that also ends the frame it starts. Frame f is 3, 300 or 2,344 luma beats, and the next
   beat has ``smp_tuser[1]`` high and plane code Cb (or code Y with ``smp_tlast``), so frame f+1 ends at once.

   .. code-block:: text

      2,344 luma beats, Cb beat   R = 1,738 clocks after the beat; frame f's STATUS header at R-58
      2,344 luma beats, Y + tlast STATUS header at R-58
      300 or 3 luma beats         STATUS header at R-58
      Y frame start, no tlast     smp_tready rises between the frames; STATUS header at R+2

   With the port idle the header follows readiness by 2 clocks, so frame f's STATUS is ready 60 clocks before
   the rise. The STATUS row now says so, and keeps its sentence for the usual case.

What was not measured: PB1 ran the RTL, not the netlist, and each case with the configuration above only.

Found later: PB1's probe bench changed its inputs by nonblocking assignments at the rising edge, which
Verilator's timing mode can let the design sample at that same edge. Probe PB2 of release 1.4 drives them
after the edge and gave PB1's figures again for item 2, and for item 3 in one form (4,094 luma beats); item 1
was not run again (the run record of release 1.4).

Release run REL3 and its sign-off W12
-------------------------------------

REL3 is ``make final views`` in a clean clone of dc920e5, beside the main checkout, with an empty build
folder and the flow's 8 threads (12 for detailed routing). It ran beside the CI rehearsal C11 for its first
9 minutes and took 94 minutes in all.

.. code-block:: text

   stage            minutes
   synthesis        2.1
   floorplan        0.3
   scan             0.3
   global place     1.4
   place            4.4
   tree             3.5
   repair           5.7
   global route     21.3
   detailed route   28.3
   fill             4.0
   ECO              6.5    no swap; then 3.3 to apply
   final            4.7    database, GDS and picture
   views            8.6    the SS and FF sessions one after the other

The flow's inputs are those of 7a08739, which REL2 built, and REL3 gave the same layout. Its netlist, chain
report and databases up to the repair stage are byte for byte REL2's, the global-route stage's report and log
are equal, and so are the final DEF and the LEF and both Liberty models. The final GDS has the same size and
differs only in the date stamps of its library and structure headers (134 records, 536 bytes).

W12 is ``signoff run signoff/fge.toml -j 14 --release`` in the clone at dc920e5, followed by ``make
final-checks``. It took 30 minutes and ended with W11's figures::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  record       17 of 17 items passed
   figures: bench_sustained_samples=16384 bench_sustained_stalls=0 synth_cells=1.1619e+05 die_area_um2=39563
   core_area_um2=38701 cell_area_um2=17294 wire_length_um=7.4924e+05 power_mw=81.833 period_ns=0.941
   setup_slack_ns=0.008966 hold_slack_ns=0.00394 timed_endpoints=80381 exceptions=4 excepted_endpoints=0
   core_aspect=1.3002
   SIGNOFF PASS fge: 30 passed; not applicable: frozen, antenna, levels, faults

``make final-checks`` on REL3, with W12's SS extraction, reran no flow stage and passed as on REL2:

.. code-block:: text

   PASS insertion delay 254.2 ps within 350.0 ps
   PASS skew 45.6 ps within 80.0 ps
   UTILIZATION PASS: 56.6% of the core, cap 70.0%, starting 54.1%
   VT SHARE PASS: SLVT 2.69% of 122521 cells, cap 32%
   SCAN PASS: 16 chains shift their patterns
   XCHECK PASS: no control output unknown after reset

The committed views stay those of REL2, which the rebuilt check found equal to REL3's. What was not run:
``make check-views`` and the V1 probe, whose inputs (views, DEF) are byte for byte REL2's; the record was not
written again, since the record check passed on W10's file; and sign-off's DRC judged 83 of 414 windows, as
in every sign-off of this project.
