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
