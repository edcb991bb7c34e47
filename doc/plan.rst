=================================
Foresail-FGE design specification
=================================

Foresail-FGE denoises a 4K luma and chroma stream in overlapped 8x8 DCT blocks and estimates film-grain
statistics from the flat parts of the picture. It is one flat ASAP7 block, ``fge``, clocked by ``clk`` at
1.0625 GHz (941 ps). It contains about 50,000 standard cells and nine SRAM macros, and the SoC carries two
instances, one per 4Kp60 channel.

Samples arrive on the west edge as 256-column stripes of luma and 4:2:0 chroma, one 10-bit sample per clock.
Denoised samples leave on the east edge in 4x4 tiles, and covariance totals, histograms, status counters and
register read-back leave as typed records on the north edge. Everything you can observe at the ports is
defined in the interface specification. This document gives the design behind it, its floorplan and clocking,
and the budgets that the implementation is held to.

Data flow
=========

The sample path runs from west to east. ``fge_in`` registers the sample stream, decodes it and packs four
samples into each line-buffer word. ``fge_linebuf`` keeps eight lines and reads them back as 8x8 blocks at a
stride of 4. The forward DCT, the shrink lanes, the inverse DCT and the overlap-add then each move four values
per clock, because a block of 64 coefficients passes in 16 clocks. The noise unit watches the same
coefficients and supplies the estimate and its thresholds to the shrink lanes.

The analysis path starts at the overlap-add. ``fge_resid`` forms the residual of every luma sample, decides
which 8x32 regions are flat and feeds their residuals to the histogram and to the region queue. The
covariance fitter works through the queue at its own pace and adds each region's terms into the frame totals.
``fge_rec`` sends everything that the analysis produces on the records stream.

A luma band brings 4 new lines of 256 samples, which is 1,024 clocks of input at one sample per clock. It
needs 63 blocks of 16 clocks, which is 1,008 clocks of block reads, so 16 clocks of each band period are idle.
A chroma band brings 512 clocks of input and needs 31 x 16 = 496 clocks of reads, which leaves the same 16
idle clocks. These idle clocks hold the band-boundary work of the noise unit (section Estimate and band
boundary).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Unit
     - Function
     - Memories
   * - ``fge_in``
     - Port registers, TUSER decode, configuration parser, line and plane counters, stream errors, packing
       of 4 samples into a word
     -
   * - ``fge_cfg``
     - Shadow and active register sets, read-back capture
     -
   * - ``fge_linebuf``
     - 8-line buffer, block reader, tile samples for the residual
     - LB0, LB1
   * - ``fge_fdct``
     - 2-D forward DCT with the HEVC 8-point matrix, even/odd butterflies, rounding after each pass
     -
   * - ``fge_noise``
     - Low-band and high-band AC energy, flat decision, per-plane IIR, band latch, 16 threshold products
     -
   * - ``fge_shrink``
     - 4 lanes of AC square, 16 threshold compares, gain select and scaling. DC passes unchanged.
     -
   * - ``fge_idct``
     - 2-D inverse DCT with the same matrix
     -
   * - ``fge_ola``
     - Overlap-add, average and clip, output FIFO and port registers, pipeline freeze (``advance``)
     - OA0, OA1
   * - ``fge_resid``
     - Residual, flat-region decision, residual delay, frame end
     -
   * - ``fge_hist``
     - 16-bin histogram of counts and energy, shadow bank
     -
   * - ``fge_queue``
     - Region queue, admission, commit and release
     - Q0 to Q3
   * - ``fge_covar``
     - ``LANES`` multiply-accumulate lanes, frame totals, bank read-out and clear
     - FT
   * - ``fge_rec``
     - Records stream, status counters, read-back queue
     -

Each DCT transposes its block through one 64-entry register buffer. The buffer is written along rows and read
along columns for one block, and the other way round for the next, so no second buffer is needed.

The pipeline from the block reader to the overlap-add moves as one. ``fge_ola`` drives ``advance``, and every
register of that pipeline is clocked through a clock gate that ``advance`` enables. Latencies in this
pipeline are counted in advancing clocks.

Memories
========

Every macro sits behind a wrapper (``fge_sram_sp`` for the single-port macros, ``fge_rf_2p`` for the
two-port register files). The wrapper registers read data before any logic, because the macro
clock-to-output is 218 ps before derate, and it gates the write and chip enables off while ``scan_en`` or
``test_mode`` is high. Read data is valid two clocks after the address and holds until the next read
completes. The project writes its own simulation models of the macros, because the kit's register-file model
does not match its LEF.

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - Instance
     - Macro
     - Size (um)
     - Organization
   * - LB0, LB1
     - ``fakeram_256x64``, single port
     - 16.72 x 42.0
     - One half-band (4 lines) each, 4 samples of 10 bits per word. A luma half-band fills 256 words, a
       chroma half-band 128.
   * - OA0, OA1
     - ``fakeregfile_128x64``, 1R1W
     - 8.36 x 33.6
     - Horizontal partial sums of the lower 4 rows of the current band, 4 sums of 16 bits per word. Rows 0
       and 1 are in OA0, rows 2 and 3 in OA1, 128 words each for a luma band.
   * - Q0 to Q3
     - ``fakeregfile_128x64``, 1R1W
     - 8.36 x 33.6
     - 8 region slots of 64 words. Region row r is kept in Q(r mod 4), 4 residuals of 16 bits per word, so
       each macro holds 16 words of each slot.
   * - FT
     - ``fakeram_256x128``, single port
     - 16.72 x 84.0
     - Frame totals in two banks of 109 words, 3 totals of 42 bits per word (325 terms / 3, rounded up)

The macros occupy 2 x 702.2 + 1,404.5 + 6 x 280.9 = 4,494 um².

Line buffer
-----------

The line buffer holds exactly eight lines, so each new line must be written into space that the current band
has just released. The macro that holds the upper half of band b is released during band b and refilled with
lines 4b+8 to 4b+11, which become the lower half of band b+1. Each refill is a new generation of that macro.

Within a luma half-band, logical word n = 64r + c holds row r (0 to 3) and word column c (columns 4c to
4c+3). The writer fills the words in logical order, row by row, one word every 4 clocks. The reader releases
them column by column, because block j is the last block that needs word column j of the upper half. The
k-th released word is therefore row k mod 4 of word column k div 4, which is logical word
64 (k mod 4) + (k div 4). On an 8-bit index that is k rotated right by 2 bits. The n-th word written goes to
the place of the n-th word released, so logical word n of generation g sits at physical address n rotated
right by 2g bits.

A chroma half-band holds 4 rows of 32 words, so its index has 7 bits and the same argument rotates by 2 bits
on 7 bits. The luma rotation repeats after 4 generations (amounts 0, 2, 4, 6). The chroma rotation repeats
only after 7 generations (amounts 0, 2, 4, 6, 1, 3, 5). Each macro keeps its rotation amount in a register
that steps by 2 modulo 8 in luma and modulo 7 in chroma at each new generation, and both registers are cleared
at every plane start. At a plane end the buffer drains completely, so the next plane starts at generation 0.

Each macro has a single port, which the reader and the writer share. The reader takes the port when it needs
it. The writer keeps its packed word until a clock in which the reader is on the other macro. The reader uses
each macro in 8 of every 16 clocks (rows 0 to 3 of a block come from the upper half, rows 4 to 7 from the
lower half), and the writer needs one write every 4 clocks, so a word never waits more than 8 clocks.

Reader rules
------------

The reader forms blocks of 16 beats, two beats per block row, and sends every block of a band without gaps
unless one of these rules holds it:

* Band start. Block j of band b starts only when column 4j+7 of line 4b+7, the last sample it needs, was
  accepted at least 8 clocks earlier. The 8 clocks cover the packing of the word and its write through the
  shared port. For block 0 this rule sets the band start.
* Band gap. The first block of a band starts at least 32 advancing clocks after the start of the previous
  band's last read slot. Section Estimate and band boundary derives this figure.
* Interlock. In the band's last line the writer is only a few words ahead of the reader, and the input can
  pause at any point. The band-start rule, applied to every block of the band, makes the reader wait for a
  word column of line 4b+7 that has not been written. It never reads a word before its write.

In steady state the input rate gives exactly the band gap. Band b starts 15 clocks after line 4b+7 begins,
and its last block starts 15 + 62 x 16 = 1,007 clocks after the line begins. Band b+1 starts 1,024 + 15 =
1,039 clocks after the line begins, which is 32 clocks after the start of the last block of band b. In chroma
the same count gives 15 + 30 x 16 = 495 and 512 + 15 = 527, again 32 clocks apart. The gap rule therefore
only acts when the reader restarts after a freeze, and it never stalls a sustained input.

The writer writes only words that the reader has released. In steady state it stays well behind the release
point. Word n = 64r + c of the next half-band is released 31 + 256r + 16 (c div 4) clocks after line 4b+7
begins and written 256 (r+1) + 4c + 3 clocks after it, so the writer trails by at least 228 clocks in luma.
In chroma the same count gives at least 100 clocks. After a freeze the input therefore keeps accepting beats
for at least that long before ``smp_tready`` falls.

Estimate and band boundary
==========================

The noise state of each plane is updated by every flat block in block order. The estimate used by band b is
the state after every flat block of bands 0 to b-1 of that plane, carried across the stripes of a frame and
set from the configured start value at each frame start. It is latched once per band and held, together with
its 16 threshold products and the flat threshold, for every block of the band. The normative rules are in
the interface specification, section Noise estimate.

The band gap gives the noise unit its time. Let the last block of band b-1 start its read slot at clock t,
and let L be the latency from the reader to the shrink lanes. Its energy sums are complete at t + L + 16.
The first block of band b starts its read at t + 32 at the earliest, so its first AC coefficient reaches the
lanes at t + L + 32. The turnaround from the last energy to the products registered beside the lanes must
therefore fit in 16 clocks. The design uses 8 of them:

#. final energy add,
#. flat compare,
#. IIR update,
#. estimate latch,
#. first multiplier stage of the 16 ratio products and the flat product,
#. second multiplier stage,
#. distribution register at the noise unit,
#. product register in each lane's region.

The last register sits beside each lane, so the fan-out to four lanes costs one stage and no long wire. The
remaining 8 clocks are margin against a later change of the pipeline, not slack that any path relies on.

Overlap-add and edges
=====================

Block j of band b completes the tile of rows 4b to 4b+3 and columns 4j to 4j+3. The right half of each block
waits in registers for the next block, where the two are added horizontally. The lower 4 rows, after the
horizontal add, go to OA0 and OA1 as partial sums for the next band, which adds them to its upper rows. The
horizontal partial sum of every band is saturated to 16 bits before the vertical add, in the band's upper
and lower halves alike. Corner samples have one estimate, edge samples two and interior samples four.

The input samples of each tile travel beside the pipeline in a delay line of the pipeline's depth, so the
residual needs no second read of the line buffer. The last block of a band completes two tiles (columns 248
to 255), so the delay line carries both of its upper quadrants.

The bottom four rows of a plane are final only in the flush after the last band. The flush reads their
partial sums from OA0 and OA1 and sends them out as the last tile row. Their input samples are read again from
the lower half-band of the line buffer, in step with the flush, because the last band does not release that
half-band and ``smp_tready`` is low. A luma plane flushes 64 tiles (1,024 samples) and a chroma plane 32
tiles (512 samples).

Regions, histogram and queue
============================

A region is 8 rows by 32 columns of luma, aligned to pairs of bands and to 32-column groups, so a stripe is 8
regions wide. It is flat when the 7 blocks of its first band that lie wholly inside it are all flat. The
decision is made when the last of these blocks is known flat, and by then the region's first 4 rows have
left the overlap-add. Their residuals wait in a residual delay of a few tiles until the decision.

A flat region feeds all 256 residuals to the histogram. It also takes a free queue slot at the decision if
one exists, and is counted as skipped if none does. A slot is committed when the region's last residual is
written, and released when the fitter has read the region for its last group. Regions come only from luma
planes, and a 4K luma plane of a stripe holds 270 x 8 = 2,160 of them.

A plane closed early never leaves an admitted region uncommitted. A region is decided only in a band 2p that
is read, so 2p <= B for the plane's last complete band B, and its rows 8p to 8p+7 all lie within the output
rows 0 to 4B+7. Every admitted region is therefore committed, and no cancel path is built.

The histogram has one adder per bin, so its loop is a 36-bit saturating add and a 24-bit saturating
increment, enabled by the bin decode, with no read multiplexer. Back-to-back updates of one bin are exact.
The loop may not be split or given a multicycle path. At a frame end the bins are copied to a shadow bank for
the records unit and cleared in the same clock. If the shadow bank still holds an unsent record at that
moment, because ``rec_tready`` has been held low, the new bins are dropped and counted, the bins are cleared
as usual, and no record ever mixes two frames.

The 24-bit counts saturate after 16.7 million updates, more than the 8.3 million residuals of a flat 4K frame,
so the bench cannot reach them in a short run. Their saturation is shown by a property check of ``fge_hist``.
The 36-bit energies saturate after about 65,700 residuals of magnitude 1,023, which a short run can reach.

Covariance fitter
=================

Each queued region gives 325 terms, the upper triangle of the 25 x 25 product matrix of its lag-3 causal
neighbourhood (24 neighbours and the centre). The positions are rows 3 to 7 and columns 3 to 28 of the
region, 5 x 26 = 130 in all. Lane l of group g forms term LANES g + l over all 130 positions, one product
per clock, into a 40-bit accumulator. The accumulator loops are single-cycle like the histogram and may not
be split either.

A 4x7 window of residuals slides one column per clock, and the next row's window is loaded while the current
row runs, so each group takes exactly 130 clocks. The window reads one new column of 4 rows every clock.
Because region row r is stored in Q(r mod 4), any 4 consecutive rows come from 4 different macros, and one
word per macro every 4 clocks keeps the window full.

At the end of each group the lane sums are added into the FT bank of the region's frame by read-modify-write.
Consecutive groups are 130 clocks apart, so one group's update is complete before the next begins. A bank
belongs to one frame at a time and carries that frame's number. The fitter adds frame f's sums into bank
(f mod 2) only when the bank is free or already owned by frame f, and otherwise waits until the bank has been
sent and cleared. A bank is read out as a totals record and cleared once its frame has ended and no slot of
that frame remains. One parity bit would not be enough, because after a long records stall the bank of frame
f could still be unsent when frame f+2 arrives with the same parity.

A term of one region is below 130 x 2^20 in magnitude, since each residual is below 2^10. A 42-bit total
therefore holds 2^41 / (130 x 2^20) = 16,100 regions before it could wrap, against at most about 3,300 that
eight lanes can fit in a 4Kp60 frame period.

Region period
-------------

A region takes ceil(325 / LANES) groups of 130 clocks. ``LANES`` is planned at 6 and accepted from 4 to 8.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 28 28

   * - LANES
     - Groups
     - Region period (clocks)
     - Fitting capacity per frame period
     - Regions per flat 4Kp60 frame
   * - 4
     - 82
     - 10,660
     - 1,660
     - 1,200
   * - 5
     - 65
     - 8,450
     - 2,100
     - 1,480
   * - 6
     - 55
     - 7,150
     - 2,480
     - 1,730
   * - 7
     - 47
     - 6,110
     - 2,900
     - 2,010
   * - 8
     - 41
     - 5,330
     - 3,320
     - 2,280

A 4Kp60 frame period is 1.0625 GHz / 60 = 17.71 million clocks, and at six lanes 17.71 million / 7,150 gives
about 2,480 regions. The block fits fewer on flat content, about 1,730 regions per frame, because regions come
only from luma planes. At the 72% load that the requirements give for a 4Kp60 channel, a stripe's luma plane
(256 x 2,160 samples) spans 552,960 / 0.72 = 768,000 clocks, and its two chroma planes (2 x 128 x 1,080
samples) span 384,000 clocks. During the luma plane flat regions are decided every 356 clocks, far faster
than the fitter, so the fitter runs all the time and fits 768,000 / 7,150 = 107.4 regions. The 8 queued regions
carry it 8 x 7,150 = 57,200 clocks into the chroma planes, and it then idles for the remaining 327,000 clocks.
That gives 107.4 + 8 = 115.4 regions per stripe and 15 x 115.4 = 1,730 per frame.

Keeping the fitter busy through the chroma planes would take at least 276,480 / 7,150 = 39 queued regions
when chroma arrives at one sample per clock, and 54 at the average load. The four queue macros hold
4 x 128 x 64 = 32,768 bits, and a region needs 256 x 11 = 2,816 bits even with 11-bit packing, so they cannot
hold more than 11 regions. This is accepted. The bench measures the region period, and the reference model
computes the frame figure for a full 4K stream order.

The first synthesis set ``LANES`` to 4 (section Figures from the first synthesis), so the block fits one region
per 10,660 clocks and about 1,200 regions per flat 4Kp60 frame.

Backpressure
============

No TREADY or TVALID port reaches more than one register. When ``dn_tready`` is low the output FIFO fills, and
its registered threshold stops ``advance``, which freezes the pipeline from the block reader to the
overlap-add through the clock-gate enables. The input keeps accepting beats into released line-buffer space
and drops ``smp_tready`` only when no released word is left. When ``advance`` returns, the band-gap rule
restores the 32-clock spacing that the noise unit needs.

``rec_tready`` stops only the records unit and, through the FT banks, the fitter. The sample path never waits
for records. A long records stall drops histograms, fills the queue and causes skipped regions, all of which
are counted in the status record.

Reset and stream errors
=======================

``rst_n`` is registered at its pin and fanned out through one further stage of replicated registers, one copy
per unit, so each unit has its own active-high ``reset``. The block is in reset from the second clock edge
after ``rst_n`` is sampled low until the second edge after it is sampled high. ``rst_n`` must be low for at
least 4 clocks. Every unit then sees its reset for at least 4 clocks. One clock would clear its synchronous
state, and the other three are margin. No port accepts a transfer while the
block is in reset.

Datapath registers carry no reset. Every valid flag, counter, state machine, configuration register,
histogram bin and the valid flag of the histogram shadow bank is reset. Both FT banks are cleared after reset
through the read-out's clear path, which takes 218 writes (2 banks of 109 words). A region reaches the fitter
only after its last row has been output, which takes more than 11 luma lines (2,816 clocks) after reset, so
the clear is always complete in time.

A reset in mid-traffic discards everything in flight. The open plane, the output FIFO, the queue, the
histogram, the frame totals and any record being sent are lost, the registers return to their reset values
and the frame counter restarts at 0. After reset the input accepts configuration beats and discards sample
beats until a frame start, so a neighbour that goes on sending the rest of a plane causes no harm. The exact
port behaviour is given in the interface specification, section Reset.

A plane that ends early, by ``smp_tlast``, by a frame start or by a plane code out of order, is closed at its
last complete band and flushed with ``dn_tlast``. The band whose last line is 4b+7 counts as started once
column 7 of that line has arrived, because the reader may already be reading it. If the plane ends inside that
line, ``fge_in`` fills the rest of the line with the last sample so that the band can finish. The error also
ends the frame, which gets its frame end, status record, histogram and totals as usual. The rules are given
in the interface specification, section Stream errors.

Floorplan
=========

Outline
-------

The outline is a rectangle 1.3 times as wide as high. Its core area is the cell area of the netlist as it is
placed, with every flop already counted at the area of its scan flop ``SDFHx1``, plus the macro area, divided
by the starting utilization of 0.54. The flops are swapped after the floorplan, so sizing the core from the
synthesized area would start placement at about 58%.

``SDFHx1`` takes 0.3645 um² against 0.2916 um² for ``DFFHQNx1``, which adds 0.073 um² per flop, or about
950 um² for the 13,100 planned flops. With the estimate of 8,400 um² of cells after the swap and 4,494
um² of macros, the core is (8,400 + 4,494) / 0.54 = 23,900 um². A height h with 1.3 h x h = 23,900 um² gives
h = 136 um and a width of 176 um. The outline of the first synthesis is recorded in section Figures from the
first synthesis.

The outline has been fixed since the RTL froze. The first synthesis gave 16,377 um² of cells with scan flops
and 4,494 um² of macros, so the core is (16,377 + 4,494) / 0.54 = 38,650 um², which is 639 rows of 0.27 um
(172.53 um) by 4,154 sites of 0.054 um (224.316 um), an aspect of 1.300. With the 1.08 um margin on each
side the die is 226.476 x 174.69 um, or 39,563 um² against the limit of 39,600 um². The floorplan script holds
these figures, and the floorplan check measures the starting utilization of each new placed netlist against
54% on this fixed core.

Macros
------

No macro is turned by 90 degrees. Each macro's signal pins are small M4 squares along its west edge in R0,
with the clock pin at the north end of that edge. The pins are reached cleanly only from the side, and an
SRAM's rows must run with the standard-cell rows. Each macro is therefore placed as R0, MX, MY or R180, so that
its pin edge faces its logic and its clock pin lies toward the die centre.

.. list-table::
   :header-rows: 1
   :widths: 12 50 14 24

   * - Macro
     - Place
     - Orientation
     - Pin edge, clock pin
   * - LB0
     - West edge, above the sample pins
     - R180
     - East, south end
   * - LB1
     - West edge, below the sample pins
     - MY
     - East, north end
   * - FT
     - East edge, upright (16.72 x 84 um), above the denoised pins
     - MX
     - West, south end
   * - OA0
     - South-east corner below the denoised pins, west of OA1's pin channel
     - R0
     - West, north end
   * - OA1
     - South-east corner below the denoised pins, east of the pin channel
     - R0
     - West, north end
   * - Q0, Q2
     - North-east, west of FT, west macro of each back-to-back pair
     - MX
     - West, south end
   * - Q1, Q3
     - North-east, west of FT, east macro of each back-to-back pair
     - R180
     - East, south end

Data flows from west to east along the middle of the die through the input, line buffer, forward DCT, noise
and shrink, inverse DCT and overlap-add, and leaves at the east pins between FT and the OA macros. The
residual and histogram sit beside the overlap-add. The queue, fitter and records unit sit in the north-east
between the queue macros, FT and the record pins, with the fitter lanes in the logic channels between the
queue pairs. Every macro is placed by a script that finds it by query, with a halo and soft blockages over
its pin channel.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Edge
     - Ports
     - Placement
   * - West
     - ``smp_tdata``, ``smp_tvalid``, ``smp_tready``, ``smp_tuser``, ``smp_tlast`` (39 pins)
     - Between LB0 and LB1
   * - East
     - ``dn_tdata``, ``dn_tvalid``, ``dn_tready``, ``dn_tuser``, ``dn_tlast`` (23 pins)
     - Between FT and the OA macros
   * - North
     - ``rec_tdata``, ``rec_tvalid``, ``rec_tready``, ``rec_tuser``, ``rec_tlast`` (71 pins)
     - East half of the edge
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (36 pins)
     - ``clk`` at the middle of the edge

The record output registers are placed at the north pins, because the records budget counts from the clock
pin (section Budgets).

The clock port is at the middle of the south edge. The farthest sinks are the two north corners, and the
middle of the south edge is the edge point nearest to both, at W/2 + H = 88 + 136 = 224 um.

Clocking
========

There is one clock, ``clk``. Clock gating comes from register enables through ``fge_clock_gate``, a wrapper
around ``ICGx1_ASAP7_75t_R`` whose test enable is driven from ``scan_en``. The tree runs on M5 and M6 with
large buffers, and the macro clock pins face the die centre, so the tree reaches every sink within the 224 um
from the port.

The flow aims at 300 ps of insertion delay and 60 ps of skew at SS, against caps of 350 ps and 80 ps. The
50 ps and 20 ps between target and cap absorb the routed parasitics and the tree repair after routing. A
project script reports the insertion delay and skew from the clock port to every flop and macro clock pin on
the routed SS database, and both caps apply to every sink.

Power grid
==========

The grid has M1 and M2 rails, M5 and M6 straps with a macro grid over the SRAMs' M4 supply pins, and M8 and M9
straps. The block's supply pins are its M9 straps, where the SoC grid feeds it. Signals stay on M1 to M7.

Static IR drop is held to 3% per rail at the power of the sustained workload, with 2 mW assumed for each SRAM
macro (18 mW for the nine). The integration notes, section Power, say how this budget is shared with the SoC.

Threshold voltage
=================

LVT is the main flavour and is not restricted. SLVT is used only on paths that need it and must stay at or
below 32% of the cells. The histogram loop and the covariance accumulators are the known critical loops, and
both must close under this cap.

Scan
====

The design has full scan in 16 chains. The flow swaps every flop for ``SDFHx1`` after the floorplan. After
global placement it plans the clock tree and stitches the flops in the order of its leaves, in 16 chains of
near equal length (about 1,210 flops at four lanes). ``SDFHx1`` has only an inverting output, so every chain
inverts at each stage, and the scan shift simulation accounts for it. While ``scan_en`` is high the clock
gates are forced open and the macro enables are off. ``test_mode`` also keeps the macros disabled during
capture. Shift runs at 200 MHz in the ``shift`` mode.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Budget
     - Figure
   * - Period
     - 941 ps in ``func``, 5 ns in ``shift``. Uncertainty 28 ps for setup and 8 ps for hold.
   * - Derates
     - 5% OCV on cells and nets, 10% on the SRAM macros, whose timing models are typical only
   * - Logic per stage at SS
     - About 780 ps after uncertainty, derate and flop overhead
   * - Sample inputs
     - 425 ps input delay from the mean clock arrival
   * - Denoised outputs, ``dn_tready``
     - 470 ps output and input delay from the mean clock arrival
   * - Records outputs, ``rec_tready``
     - 375 ps output and input delay from the clock pin
   * - Other ports
     - 425 ps in ``func``, 2.0 ns for the scan ports in ``shift``
   * - Insertion delay, skew
     - Target 300 ps and 60 ps, cap 350 ps and 80 ps at SS
   * - Cells
     - 50,000 planned, ceiling 100,000
   * - SLVT
     - At most 32% of cells
   * - Placed timing at RTL freeze
     - Worst slack at SS no worse than -47 ps (5% of the period), with scan flops, clock gates, OCV and
       uncertainty
   * - IR drop
     - 3% per rail, 2 mW per SRAM macro

Stage logic
-----------

Of the 941 ps period, 28 ps go to uncertainty. A flop's clock-to-output and setup at SS take about 95 ps
together, and the 5% derate on a stage of about 780 ps takes about 40 ps, which leaves about 780 ps of logic
per stage. A macro read takes 218 ps before derate and 240 ps after the 10% macro derate, so the wrappers
register the read data with nothing but wire in front of the register.

Ports
-----

The adjacent ISP tile and the encoder front end balance their clock trees to this block, so the sample and
denoised budgets count from the mean clock arrival. A sample input has 941 - 28 - 425 = 488 ps, less the
capture setup, from the pin to its register, and a denoised output has 941 - 28 - 470 = 443 ps for the
clock-to-output and the wire. Both are comfortable, and the port registers sit at their pins.

The fabric bridge does not balance its tree to this block, so the records budget counts from the clock pin.
An output must reach its pin within 941 - 28 - 375 = 538 ps of the clock edge at the clock pin. The clock
takes 300 ps to reach the output register, or 315 ps with the 5% late derate, which leaves 223 ps for the
register's clock-to-output and the wire to the pin. ``SDFHx1`` at SS takes about 90 ps into the pin load, so
about 130 ps remain for the wire. At the insertion cap of 350 ps only about 75 ps remain, which is why the
record output registers are placed at the north pins.

``rec_tready`` is the converse case. The bridge launches it from its own clock with a minimum input delay of
0 ps from the clock pin, while this block captures it one insertion delay later. The path from the pin to its
register therefore needs a hold delay of about the insertion delay at the corner under check, plus the 8 ps
hold uncertainty, and the flow inserts it as hold buffers.

Drain
-----

The drain bound follows from the reader rules. In a normal luma plane end the last band starts 8 clocks after
column 7 of the last line, which is 240 clocks before the last beat. Its 1,008 clocks of reads end 767 clocks
after the last beat. The flush then hands the bottom tile row of 1,024 samples to the output FIFO at one per
clock, so a drain takes 767 + 1,024 = 1,791 clocks plus the latency from the reader to the output FIFO. In
chroma the same count gives 383 + 512 = 895 clocks plus that latency. The worst early end comes at column 7 of
a band's last line, where the band starts just after the last beat and the counts grow to 1,015 + 1,024 =
2,039 clocks in luma and 503 + 512 = 1,015 clocks in chroma. Against the bounds of 2,400 and 1,300 clocks
(the interface specification, section Flow control), the latency from the reader to the output FIFO must
stay below 280 clocks, which the chroma early end sets.

The drains of one stripe take at most 2,400 + 2 x 1,300 = 5,000 clocks, which is 0.6% of the stripe's 829,440
samples.

Figures from the first synthesis
================================

``LANES`` is set within 4 to 8 after the first synthesis, to bring the cell count nearest to the planned
50,000. The table holds the estimates of this specification and the figures of the flow's synthesis and
floorplan of the frozen RTL. Both cell counts come from the same RTL, synthesized once with each lane count.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Estimate
     - First synthesis
   * - Standard cells at six lanes
     - 50,300
     - 122,189
   * - Standard cells at four lanes
     - 47,600
     - 116,169
   * - Cells per lane
     - 900
     - about 3,000
   * - Flops at four lanes
     - 13,100
     - 19,403
   * - Clock gates
     -
     - 395
   * - ``LANES``
     - 6
     - 4
   * - Region period
     - 7,150 clocks
     - 10,660 clocks
   * - Regions per flat 4Kp60 frame
     - 1,730
     - 1,200
   * - Cell area with scan flops
     - 8,400 um²
     - 16,377 um²
   * - Core
     - 176 x 136 um (23,900 um²)
     - 224.3 x 172.5 um (38,700 um²)

The count is more than twice the plan's at every lane count, so no choice of ``LANES`` comes near 50,000.
Four lanes come nearest, and the rule of this section sets ``LANES`` to 4. That costs a third of the fitting
rate: the fitter takes one region per 10,660 clocks, about 1,660 regions over a whole 4Kp60 frame, and
about 1,200 per flat frame once the queue limit of section Covariance fitter is counted (72 regions during
the 768,000 clocks of each stripe's luma plane plus the 8 queued regions, over 15 stripes). The cells that
exceed the plan sit mainly in the transform section (about 49,500 cells for the forward and inverse DCT,
the noise unit and the four shrink lanes, against about 30,000 planned), in the residual and histogram
units (about 15,800 against 6,300 with the queue) and in the fitter lanes (about 3,000 each against 900).
None of these is padding: the transposition buffers, the per-lane threshold registers, the tile and
residual delays and the histogram's shadow bank are each required by this specification. The count lies above the locked figure of
100,000 cells, within the 1.5 times that figure which the synthesized netlist may hold.

The estimate by unit group is shown below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit group
     - Cells
     - Flops
   * - Input, configuration, line buffer
     - 6,000
     - 2,600
   * - Forward DCT, noise, 4 shrink lanes
     - 18,500
     - 4,500
   * - Inverse DCT, overlap-add, output
     - 11,500
     - 2,800
   * - Residual, histogram, queue
     - 6,300
     - 2,300
   * - Fitter (6 lanes), records
     - 8,000
     - 900
   * - Total
     - 50,300
     - 13,100
