Release 1.4 (PB2, REL4, W13)
============================

Release 1.4 changes only the interface specification. Two further cases did not match the text: an
offending beat that takes the place of a plane's last beat, and the all-zero totals of a frame that ends soon
after a reset. In both the block behaves well, so the text now states what it does. The RTL, the testbench
and every input of the flow are those of releases 1.2 and 1.3, and the release was built again from a clean
clone and signed off as usual.

Probe PB2: the two cases at the ports
-------------------------------------

PB2 measured the cases at the ports of 15d6849's RTL, which is that of releases 1.2 to 1.4, with a probe
bench driving ``fge`` and the project's macro and clock-gate models under Verilator at ``LANES`` = 4 and 8.
The probe bench is not kept in the repository. Its stimulus is the one below, and both ``LANES`` values gave
the same clocks in every case. ``dn_tready`` and ``rec_tready`` are high throughout. Apart from the reset
cases, each case starts with ``rst_n`` low for 4 clocks and the configuration beats HEIGHT = 16, STRIPES = 1
and FLAT_MULT = 0, so a luma plane is 4,096 beats and a chroma plane 1,024. The source offers the beats of
the next frame (Y, Cb and Cr planes with ``smp_tlast`` on each last beat) right after the offending beat,
without a pause. X is the clock in which the offending beat is taken (``smp_tvalid`` and ``smp_tready``
high), R the clock in which ``smp_tready`` rises at the end of the drain, and clocks are counted in rising
edges. A luma drain is 1,974 clocks, counted from the clock after the transfer as section Flow control counts
it.

The probe changes its inputs 0.1 ns after a rising edge and judges each handshake on ``smp_tready`` as it
stood at the falling edge before. PB1's probe bench changed its inputs by nonblocking assignments at the
rising edge, which Verilator's timing mode can let the design sample at that same edge; PB2's first version
drove its inputs that way: the design sampled ``rst_n`` and the beats at the edge at which the bench changed
them, bench and design disagreed on which beats were taken, and every frame ended after its luma plane with a
short plane. PB1's cases all end their frames inside the luma plane, where that fault does not show. With
PB2's driver, PB1's item 2 gave its figures again (300 luma beats: ``smp_tready`` low for 60 clocks, STATUS
header at R+3, READBACK header at R+9; 2,344 luma beats: READBACK header at R+9, 1,686 clocks counted from the
clock after the READ's transfer), and its item 3 gave the STATUS header at R-58 in the control case below
(4,094 luma beats, then a Cb frame start). PB1's item 1, a sweep of ``rec_tready``, and its item 3 with 3, 300
and 2,344 luma beats were not run again.

1. An offending beat in place of the plane's last beat. The second to last beat has been taken and the next
   beat offered is the offending one. Each case has a control in which the offending beat comes in place of
   the second to last beat instead, one beat earlier.

   .. code-block:: text

      case                                        X+1           STATUS header   one-clock rise
      (b) code Y after 4,095 luma beats           low           R+3             -
        control, after 4,094 luma beats           high          R+2             -
      (c) code Y or Cr after 4,096 Y, 1,023 Cb    low           R+3             -
        control, after 1,022 Cb beats             high          R+3             -
      (b) code Cb after 4,095 luma beats          low           R-58            R-61
        control, after 4,094 luma beats          high          R-58            none

   ``smp_tready`` is driven from a register, and the offending beat is decoded in the clock after it is
   taken. When it comes in place of the last beat, the last-beat rule of section Flow control has already
   set ``smp_tready`` low for clock X+1, so no beat is taken behind it. With no beat held, ``smp_tready``
   rises 1 clock sooner than after a held beat, and the STATUS of a frame ended by error (b) is ready 1
   clock after the rise instead of in its clock. In the last case the first frame's drain ends with
   ``smp_tready`` high for one clock (R-61), then low for 60 clocks while the second frame ends, and R is
   X+2,036. A beat offered in that one clock is taken: the next frame's frame-start beat, which starts the
   frame after the second drain, or in a variant a READ, whose READBACK header came at R+634, after frame
   0's STATUS, HISTOGRAM and TOTALS and before frame 1's STATUS. Every case sent as many denoised beats as
   its planes call for (10,240 or 11,264, with one ``dn_tlast`` for each plane with output), and each frame's
   STATUS, HISTOGRAM and TOTALS once, in that order. The probe counted the denoised beats and did not
   compare their values. The flow-control paragraph and the STATUS row now say so.

2. All-zero totals after a reset. After ``rst_n`` low for 4 clocks, one beat with ``smp_tuser[1]`` high
   and plane code Cb is offered in clock N+k, where N is the first clock with ``smp_tready`` high, the first
   clock after the reset ends (section Reset). Frame 0 then ends at once by error (c), with no fitted
   region, and its STATUS and HISTOGRAM leave as the text says.

   .. code-block:: text

      k        HISTOGRAM last beat   TOTALS header   idle clocks between, beyond the usual one
      0        N+103                 N+219           114
      1        N+104                 N+219           113
      30       N+133                 N+219           84
      80       N+183                 N+219           34
      112      N+215                 N+219           2
      113      N+216                 N+219           1
      114      N+217                 N+219           0
      115      N+218                 N+220           0
      130      N+233                 N+235           0
      200      N+303                 N+305           0

   The covariance unit offers totals only once its clearing of both banks after the reset is done, so the
   all-zero totals are ready in clock N+217 at the earliest. ``rst_n`` low for 5, 6 or 7 clocks at power-up,
   and a later reset of 4 or 7 clocks after a whole frame, gave the TOTALS header at N+219 for k = 0 as well,
   and at once after the HISTOGRAM for k = 130. The TOTALS row now says so; section Reset already gives the
   218 internal writes.

What was not measured: PB2 ran the RTL, not the netlist, and each case with the configuration above only.
