==========================
Foresail-FGE design review
==========================

The design specification was reviewed before design work by readers who had no part in it and were given
only the requirements and the specification. They worked concrete cases through it and reported only faults
that they could show with a failing case. Each finding below was then fixed in the specification, or accepted
with the reason given. The corrected specification had a second review, which found the three cases S1 to S3.

The design specification and the interface specification carry the fixes. The status column gives the result
of the named runs, which are listed with their commits in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 27 17 16

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - High
     - A 128-wide chroma plane rotates its line-buffer addresses by 2 bits on a 7-bit index, which repeats
       only after 7 generations. With a rotation counter of period 4 the writer overwrites about 38 of the 128
       words of lines 32 to 35 before band 6 has read them, and every chroma plane is corrupt from line 24.
     - The rotation amount steps by 2 modulo 8 in luma and modulo 7 in chroma, and is cleared at each plane
       start (the design specification, section Line buffer).
     - Run ``planes``, with luma planes of at least 128 lines so that both rotations wrap
     - Fixed in the RTL. Run ``planes`` passes (run B2).
   * - R2
     - High
     - The bottom four rows of a plane become final only in the flush, about 1,000 clocks after their blocks
       were read, when the input delay line no longer holds their samples. Their residuals are wrong, and a
       flat bottom region takes a slot that is never committed, so 8 such regions block the queue for good.
     - During the drain the bottom rows' input samples are read again from the lower half-band, which the last
       band does not release, in step with the flush.
     - Run ``edges``, with a flat bottom region row. Histogram, totals and queue release are compared with the
       model.
     - Fixed in the RTL. Run ``edges`` passes (run B2).
   * - R3
     - High
     - Counted from the end of the last read, a 32-clock band gap makes each luma band 16 clocks longer than
       its 1,024 clocks of input. After about 15 bands ``smp_tready`` falls in every band.
     - The gap is counted from the start of the previous band's last read slot, which the input rate gives
       exactly. The noise unit's turnaround fits in 8 of the 16 clocks that this leaves (the design
       specification, section Estimate and band boundary).
     - Run ``workload`` (no stall over a whole plane), run ``dn_backpressure`` (gap rule after a freeze)
     - Fixed in the RTL. ``workload`` shows 0 stalls over 16,384 samples and ``dn_backpressure`` passes (run B2).
   * - R4
     - Medium
     - Regions come only from luma planes, and the 8-slot queue carries the fitter only about 57,000 clocks
       into the 384,000 clocks of a stripe's chroma planes. Flat content gives about 1,730 fitted regions per
       4Kp60 frame at six lanes, not the 2,480 that the fitter's rate gives over a frame period (1,200 against
       1,660 at the four lanes chosen).
     - None within the nine macros. Bridging the chroma planes needs at least 39 slots, and the queue macros
       hold at most 11. The specification states the region period and the frame figure with its cause.
     - Run ``workload`` measures the region period. The model computes the frame figure for a full 4K stream
       order.
     - Accepted. Stated in the design specification, section Covariance fitter. ``workload`` passes; the bench sees no region period at the ports, and the fitter's unit test measured 10,660 clocks at four lanes.
   * - R5
     - High
     - The totals banks and the histogram bins were cleared only by a read-out. After power-up, a scan shift
       or a reset, the first frame's totals add onto random contents, and a reset in mid-frame leaks partial
       sums into the next frame of that parity.
     - Reset clears the histogram bins and the shadow bank's valid flag, and both totals banks are cleared
       after reset through the read-out's clear path (218 writes).
     - Run ``reset`` compares the first frame's records with the model. Gate-level runs from random starts and
       from all ones in sign-off.
     - Fixed in the RTL. Run ``reset`` passes (run B2). Every bench run passes on the synthesized and on the
       routed netlist from three random starts and from all ones (run W1).
   * - R6
     - Medium
     - After a reset in mid-plane the ISP tile goes on sending the plane. The block counts lines from 0, takes
       ``smp_tlast`` early, waits for a last band that never comes and holds ``smp_tready`` low for good.
     - After reset the input discards sample beats until a frame start. A plane cut short by ``smp_tlast``, a
       frame start or a wrong plane code is closed at its last complete band, flushed and counted.
     - Run ``reset`` (reset in mid-plane, resume with a frame start), run ``short_planes``
     - Fixed in the RTL. Runs ``reset`` and ``short_planes`` pass (run B2).
   * - R7
     - Medium
     - With one shadow bank, a histogram record held back by ``rec_tready`` is overwritten by the next frame's
       copy, and the record mixes two frames.
     - A frame end that finds the shadow bank unsent drops its histogram and counts it. The sample path never
       waits for records.
     - Run ``rec_backpressure``, with ``rec_tready`` held low across a frame end
     - Fixed in the RTL. Run ``rec_backpressure`` passes (run B2).
   * - R8
     - High
     - FT turned by 90 degrees puts its M4 pin squares on a horizontal edge that no via reaches cleanly, and
       its supply stripes run parallel to the M5 straps. The north-east quarter also held 89% of its area in
       macros and analysis cells.
     - No macro is turned by 90 degrees. FT stands upright on the east edge above the denoised pins, the OA
       macros sit in the south-east corner and the queue pairs west of FT.
     - Floorplan check in CI (macro orientations). Routing of the first full pass at every macro pin.
     - Fixed. The floorplan check passes on run P5 (LB0 R180, LB1 MY, FT MX, OA0 and OA1 R0, Q0 and Q2 MX, Q1
       and Q3 R180). The routed layout of R1 has no router marker, open or short at any net, macro pins
       included, and the macros check finds each macro's pins as its LEF gives them (run W1).
   * - R9
     - Medium
     - The outline was sized from the synthesized area, but every flop becomes ``SDFHx1`` (0.3645 against
       0.2916 um²) after the floorplan, so placement starts at about 58% instead of 54%.
     - The core is sized from the netlist as placed, with every flop at its scan flop's area, which gives
       about 176 by 136 um at the estimated cell area.
     - Floorplan check in CI (starting utilization of the placed scan netlist)
     - Fixed. Starting utilization of the placed scan netlist is 54.0% on the fixed outline (runs P5 and P6,
       floorplan check), and the routed layout uses 58.3% of the core (run R1, utilization report).
   * - R10
     - Medium
     - ``LANES`` moves the cell count by at most 3.6% but the region period between 10,660 and 5,330 clocks. A
       first synthesis of 53,000 cells would cut the fitting rate by a third to save 1,800 cells.
     - None to the rule, which sets ``LANES`` within 4 to 8 to bring the count nearest the planned size. The
       specification records both counts, the choice and the region period that it gives.
     - First synthesis report
     - Accepted. The same RTL gave 122,189 cells at six lanes and 116,169 at four, so ``LANES`` is 4 and the
       region period 10,660 clocks (design specification, section Figures from the first synthesis).
   * - S1
     - High
     - The block reader starts a band as soon as column 7 of its last line has arrived. If the sample stream
       pauses later in that line, the reader overtakes the writer and reads words that have not been written.
     - An interlock holds each block of the band's last line until the words that it needs from that line
       have been written.
     - Run ``input_pauses``
     - Fixed in the RTL. Run ``input_pauses`` passes (run B2).
   * - S2
     - High
     - With one frame-parity bit per slot and bank, a long records stall leaves frame f's bank unsent when
       frame f+2 arrives with the same parity. The fitter adds the new frame's terms into the old totals, and
       the record mixes two frames.
     - Every slot and every bank carries a frame number. The fitter adds into a bank only when it is free or
       owned by the same frame, and otherwise waits.
     - Run ``rec_backpressure`` with four frame ends inside the stall
     - Fixed in the RTL. Run ``rec_backpressure`` passes with four frame ends in the stall (run B2).
   * - S3
     - High
     - A plane cut short in a band's last line, after the reader has started that band, cannot be closed at
       its last complete band. The reader waits for the rest of the line, which never comes, and the drain
       never ends.
     - Once column 7 of the band's last line has arrived, an early end fills the rest of that line with the
       last sample received, and the band counts as complete (the interface specification, section Stream
       errors).
     - Run ``short_planes``
     - Fixed in the RTL. Run ``short_planes`` passes, with cuts by each of the three causes (run B2).
   * - M1
     - Low
     - The fitter's totals update counter ``update_left`` had four bits at every lane count. At four lanes it
       is loaded with 4 or 1 (the last group holds one term) and stops at 1, so its upper bit served no
       function, and a mutant of that bit survived every run.
     - The counter is ``clog2(LANES + 1)`` bits wide. The decrement's top bit is still never set at four
       lanes, by this invariant: while ``update_running`` is high the counter holds 1 to 4. A load writes 4
       or 1 and wins over the decrement. A decrement needs ``update_running``, and from 1 it clears
       ``update_running`` in the same clock. A run lasts at most 24 clocks and starts 3 clocks after its
       load, and loads come at least 130 clocks apart, so no load meets a running update.
     - Mutant run of sign-off (the decrement's top bit is the one survivor of the control draw). The bench's
       assertion ``!group_done || !update_running`` checks the last step of the proof in every run.
     - Fixed in the RTL (commit 537dc90). The remaining survivor changes no output, by the invariant above.
   * - F1
     - Medium
     - With the records port idle at a frame end, the frame's HISTOGRAM, or the all-zero TOTALS of a frame
       with no fitted region, was chosen before its STATUS. The status snapshot is queued two clocks after
       the frame end so that it counts a histogram dropped at that frame end, and the histogram's shadow bank
       is ready one clock after it. A host that reads STATUS to learn whether the HISTOGRAM was dropped could
       not rely on the order.
     - While the frame end or its snapshot delay is pending, the sequencer chooses nothing below READBACK, so
       the snapshot is queued, or dropped by a full queue, before any lower record can be chosen (the
       interface specification, section Order).
     - Every bench run fails on a frame's STATUS after its HISTOGRAM or TOTALS; run ``record_order`` also
       fails on a HISTOGRAM or TOTALS before its frame's STATUS
     - Fixed in the RTL (commit 15d6849). Before the fix all 12 runs failed the order check, after it all pass.

Review of the release 1.1 plan
==============================

The plan for release 1.1 recovers area and power by stitching the scan chains in the order of the clock tree
and by setting the hold margins from measured drift. It was read again against the records of release 1.0
and the flow, looking for ways in which the work as planned would fail or mislead, and corrected for each
case below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 27 17 16

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - P1
     - High
     - CI and the final scan check read the chains of the global placement database and their lengths.
       Chains stitched again after the tree would ship unchecked, and the final flush, given the old lengths,
       would fail on any chain whose length moved.
     - The global placement stage plans the clock tree and stitches the chains in its order, and the tree
       stage builds the tree from that plan. The chains that ship are the ones that the floorplan check, the
       scan shift check and the final checks read, with their real lengths, and no chain net is left behind.
     - CI's floorplan and scan checks, and the final scan flush on the release build of 1.1
     - Floorplan and scan shift checks pass on the chains of R6 (16 chains of 1,198 to 1,226 flops), in CI
       (C7) and on R6's final database; R7 has the same chains, and its final scan flush passes (run record
       Release 1.1 build). 1.1 was not released. The release run REL2 of 1.2 (chains of 1,201 to 1,226
       flops) passes CI's checks (C10) and the final scan flush.
   * - P2
     - Medium
     - A bound of 1,275 flops on the longest chain, a ban on links across quadrants and the floorplan check's 5%
       balance cannot all hold. At 19,402 flops the longest chain may have 1,272, and tiles and quadrants are
       cut by area, not by flop count.
     - Chains stay within 5% of each other. The flops of each tile and quadrant are counted first, and a chain
       crosses a boundary only where the balance needs it. Each cut moves by at most 14 flops to the link
       whose clock paths part highest.
     - Stitching report with the links by the level at which their clock paths part
     - R6: tiles hold 311 to 2,029 flops and quadrants 2,372 to 6,013. 14 links cross a tile boundary and 3 a
       quadrant boundary, against 1,915 and 527 in REL1 (BL1).
   * - P3
     - High
     - Margins set from the mean drift from global routes to sign-off leave the worst endpoint short (5 ps on
       the global routes gave -1.6 ps at sign-off), and the margin after the tree has no measurement behind
       it. Under the shift constraints OpenSTA passes no edge through a clock gate with SE at 1, so the flow's
       own shift timing leaves gated flops untimed.
     - Drift is measured in functional mode, by class, from the estimate after the tree to the global routes
       and from the global routes to sign-off, and each margin covers the worst endpoint of its class. The
       functional repair covers every scan input, gated or not.
     - Baseline run BL1 on the 1.0 layout; hold at FF in the sign-off of the 1.1 release
     - BL1 measured the drift (runs/baseline.rst). The margins are 8 ps after the tree and 10 ps on the
       global routes. R6 ran with 8 ps on both and W9 found hold +1.2 ps at FF; R7 ran with 8 and 10 ps and its
       record run W10 found +1.2 ps on the same path (from ``scan_in[14]``). 1.1 was not released. In 1.2
       the scan inputs fell 10 ps or more below their repaired hold (R9), so the global-route stage repairs
       them with 8 ps more, and the release sign-off W11 found hold +3.9 ps at FF, on a register path.
   * - P4
     - High
     - Views renewed after the record and release runs make the rebuilt check fail, since the models' scan port
       arcs come from the chains' first and last flops. A listed sign-off miss would also stop a release run,
       and 1.1 could ship unsigned in place of a signed-off 1.0.
     - Views, pin table and integration notes are renewed and committed first, then the record run, then the
       release from a clean clone of that commit. Only the recovery targets may stay listed. A sign-off or
       bench miss stops 1.1, and 1.0 stays the release.
     - The release run of 1.1 with the rebuilt and record checks
     - Views, pin table and integration notes renewed from R7 (61673f1), then the record run W10 (SIGNOFF
       PASS, 28 checks) and its ``runs/signoff.csv``. 1.1 was not released. For 1.2 the views of its release
       run REL2 were committed first (60a7ec3), and its release sign-off W11 in that clone passed the rebuilt
       and record checks (the record against W10's file) with SIGNOFF PASS, 30 checks.
   * - P5
     - Medium
     - A hand-off SDC with one number per budget is right at one corner only (the mean arrival differs by about
       47 ps between SS and FF), and a read-back that times model and netlist under the same file cannot see
       it.
     - The views stage writes one hand-off SDC for each mode and corner, with the budgets counted from that
       corner's mean arrival, and the read-back compares the arrival that each file implies with the mean
       that flat timing measures at its corner.
     - ``make check-views``, seen to fail with the SS figures read at FF
     - ``make check-views`` passes on the four files written from BL1's rebuild of the REL1 layout, and the
       ``func`` SS file read at FF fails by 65.2 ps (the record of the own checks). It passes on R7's four
       files too (237.831 ps at SS, 172.149 ps at FF in ``func``).
