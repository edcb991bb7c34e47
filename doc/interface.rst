====================================
Foresail-FGE interface specification
====================================

The block ``fge`` has three AXI4-Stream interfaces on one clock. Samples and configuration enter on the
sample stream, denoised samples leave on the denoised stream, and the analysis results leave as typed records
on the records stream. This document defines everything that you can observe at these ports, fully enough to
build a reference model and a testbench from it. The design behind it is described in the design
specification.

Ports
=====

Every output is driven straight from a flip-flop, and every input goes into exactly one flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 58

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - Clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     - south
     - Reset, synchronous, active low
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable. Opens every clock gate and disables the macros. Low in functional operation.
   * - ``test_mode``
     - in
     - 1
     - south
     - Test mode. Disables the macros. Low in functional operation.
   * - ``scan_in``
     - in
     - 16
     - south
     - Scan chain inputs. Unconnected in the RTL, connected by the flow.
   * - ``scan_out``
     - out
     - 16
     - south
     - Scan chain outputs. Tied low in the RTL, connected by the flow.
   * - ``smp_tdata``
     - in
     - 32
     - west
     - Sample or configuration beat
   * - ``smp_tvalid``
     - in
     - 1
     - west
     -
   * - ``smp_tready``
     - out
     - 1
     - west
     -
   * - ``smp_tuser``
     - in
     - 4
     - west
     - [0] configuration beat, [1] first sample of a frame, [3:2] plane
   * - ``smp_tlast``
     - in
     - 1
     - west
     - Last beat of a plane or of a configuration packet
   * - ``dn_tdata``
     - out
     - 16
     - east
     - Denoised sample in [9:0], [15:10] zero
   * - ``dn_tvalid``
     - out
     - 1
     - east
     -
   * - ``dn_tready``
     - in
     - 1
     - east
     -
   * - ``dn_tuser``
     - out
     - 4
     - east
     - [3:2] plane, [1] first sample of a frame, [0] zero
   * - ``dn_tlast``
     - out
     - 1
     - east
     - Last sample of a plane
   * - ``rec_tdata``
     - out
     - 64
     - north
     - Record beat
   * - ``rec_tvalid``
     - out
     - 1
     - north
     -
   * - ``rec_tready``
     - in
     - 1
     - north
     -
   * - ``rec_tuser``
     - out
     - 4
     - north
     - Record type, on every beat of the record
   * - ``rec_tlast``
     - out
     - 1
     - north
     - Last beat of a record

All three streams follow the AXI4-Stream rules. A transfer takes place at a rising edge of ``clk`` at which
TVALID and TREADY are both high. While TVALID is high and TREADY low, the block keeps TDATA, TUSER and TLAST
of its outputs stable. The block never waits for TREADY before it raises TVALID.

Reset
=====

``rst_n`` is sampled at every rising edge of ``clk``. Count the edges from the first edge at which it is
sampled low as edge 0. The block enters reset at edge 2 and stays in reset until edge 2 after the first edge
at which ``rst_n`` is sampled high. ``rst_n`` must be low for at least 4 clocks. There is one clock domain, so
this is the only reset.

While the block is in reset, ``smp_tready``, ``dn_tvalid`` and ``rec_tvalid`` are low, so no port accepts or
offers a transfer. ``smp_tready`` rises in the first clock after the reset ends, and a beat offered in that
clock is accepted at the next edge.

A reset clears all state that you can observe. It has these effects when it comes in mid-traffic:

* The open plane and every sample not yet sent on the denoised stream are lost. A plane that was being sent
  ends without ``dn_tlast``.
* A record that was being sent ends without ``rec_tlast``. Every record that was ready and not yet started
  is lost.
* The queue, the histogram, the histogram shadow bank, the frame totals, the status counters and the
  read-back queue are cleared. Both banks of frame totals are cleared by 218 internal writes after the reset,
  which always end before the first region of the next frame reaches the fitter.
* The shadow and active registers return to their reset values, and the frame counter restarts so that the
  next frame is frame 0.
* The input accepts configuration beats and discards sample beats until a beat with ``smp_tuser[1]`` high
  starts a frame. A neighbour that goes on sending the rest of a plane after the reset is therefore harmless.

Sample stream
=============

Beats
-----

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Beat
     - Field
     - Meaning
   * - Configuration, ``smp_tuser[0]`` = 1
     - ``smp_tdata[31:24]``
     - Register address
   * -
     - ``smp_tdata[23:0]``
     - Value
   * - Sample, ``smp_tuser[0]`` = 0
     - ``smp_tdata[9:0]``
     - Sample value, 0 to 1023. Bits 31:10 are ignored.
   * -
     - ``smp_tuser[3:2]``
     - Plane code: 0 Y, 1 Cb, 2 Cr. Code 3 is never valid.
   * -
     - ``smp_tuser[1]``
     - First sample of a frame
   * -
     - ``smp_tlast``
     - Last beat of the plane

A configuration beat ignores ``smp_tuser[3:1]`` and ``smp_tlast``. It is accepted at any time outside reset,
between frames and also inside a plane, where it does not count as a sample. Address 0xFF is the read-back
command. Any other address writes the shadow register set (section Registers).

Frames, stripes and planes
--------------------------

A frame begins with a sample beat that has ``smp_tuser[1]`` high, and this beat is the first sample of its
first luma plane. The frame holds STRIPES stripes, sent left to right. Each stripe holds three planes in the
order Y, Cb, Cr:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Plane
     - Width W
     - Lines
     - Bands (b = 0 to H'/4 - 2)
   * - Y
     - 256
     - H
     - H/4 - 1
   * - Cb, Cr
     - 128
     - H/2
     - H/8 - 1

H is the HEIGHT of the active register set. Lines are sent top to bottom and the samples of a line left to
right. A plane ends after its W x H' beats, whatever ``smp_tlast`` says on the last beat, so a missing
``smp_tlast`` is ignored. ``smp_tlast`` on an earlier beat is a stream error. The frame ends after the Cr plane
of its last stripe.

Sample beats between frames, after a frame end and before the next frame start, are accepted and discarded.
Configuration beats between frames are accepted as usual.

The frame number is a 16-bit counter. It is 0 for the first frame after reset and steps by 1 at each further
frame start, wrapping at 65,535. When the frame-start beat is accepted, the active register set is loaded
from the shadow set and the noise states of all three planes are set from NOISE_INIT_Y and NOISE_INIT_C.

Denoised stream
===============

Each beat carries one denoised sample, ``dn_tdata = {6'b0, value[9:0]}``. ``dn_tuser[3:2]`` carries the plane
code and ``dn_tuser[0]`` is 0. ``dn_tuser[1]`` is high on the first sample of a frame, which is the first
sample of the frame's first plane. A frame whose first plane produces no output produces no output at all
(section Stream errors). ``dn_tlast`` is high on the last sample of each plane.

A plane is sent in 4x4 tiles. Tile (t, k) holds rows 4t to 4t+3 and columns 4k to 4k+3. The samples of a
tile are sent in raster order (row, then column). The tiles are sent left to right along a tile row
(k = 0 to W/4 - 1), and the tile rows top to bottom (t = 0 to rows/4 - 1). A plane ended normally has
rows = H', and a plane closed early at band B has rows = 4B + 8.

Flow control
============

Within a plane, ``smp_tready`` stays high and the block accepts one beat per clock, as long as the pipeline
is not frozen by ``dn_tready``. When ``dn_tready`` is low the block stops its pipeline once its output FIFO
reaches its threshold. It keeps accepting input into released line-buffer space and drops ``smp_tready`` only
when that space is used up. With ``dn_tready`` held high, ``smp_tready`` never falls between the first and the
second to last beat of a plane whose first beat was taken after the plane before it had drained.

The last beat of a plane is an exception, because ``smp_tready`` is driven from a register and the block must
not take a beat of the next plane. Once the second to last beat has been taken, ``smp_tready`` is low in every
other clock until the last beat arrives. A source that offers the last beat without a pause sees no effect,
because ``smp_tready`` is then high when the last beat is offered. A source that pauses before the last beat can
see the last beat wait one clock.

After the last beat of a plane, ``smp_tready`` is low until the plane has drained, which means that its last
band has been read and all its output samples have been handed to the output FIFO. Configuration beats are
held off during a drain as well. After the offending beat of a stream error, ``smp_tready`` is still high for
one clock, unless that beat came in place of the plane's last beat. A beat taken in that clock is held and
processed after the drain, in beat order. With ``dn_tready``
held high, the drain takes at most:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Plane
     - Drain, clocks
   * - Luma
     - 2,400
   * - Chroma
     - 1,300

The drain is counted from the clock after the last beat's transfer to the first clock with ``smp_tready``
high. The bound holds for every plane end, including planes closed early.

``rec_tready`` goes into one register, so the block offers a record beat at most in every other clock: a
beat is loaded only while ``rec_tvalid`` is low. A 326-beat TOTALS record therefore takes at least 652 clocks.
The denoised stream runs at one beat per clock, because ``dn_tready`` enables the clock gate of the output
registers and reaches no other cell.

``rec_tready`` has no effect on the sample and denoised streams. While it is low, records wait, histograms of
ending frames can be dropped and the fitter can stall, which in turn causes skipped regions (section
Records).

Stream errors
=============

Each of these conditions ends the open plane early and also ends the frame:

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Error
     - Condition
     - The offending beat
   * - \(a)
     - ``smp_tlast`` on a sample beat before the plane's last beat
     - Is a sample of the plane
   * - \(b)
     - A sample beat with ``smp_tuser[1]`` high inside an open plane or between the planes of an unfinished
       frame
     - Is kept and starts the next frame once the drain is over
   * - \(c)
     - A sample beat whose plane code is not the next expected plane (Y, Cb, Cr, Y, and so on), code 3
       included
     - Is discarded

After an error, sample beats are discarded until a frame start. For error (b) that frame start is the
offending beat itself. A frame-start beat whose plane code is not Y starts a frame, which then ends by error
(c) with an empty plane.

The plane is closed at its last complete band by this rule. Let n be the number of complete lines received.
Band b, whose last line is 4b+7, counts as started once column 7 of line 4b+7 has been received. If the plane
ends inside line 4b+7 at or after column 7, the rest of that line is filled with the last sample received and
band b is complete. A band is complete when its lines up to 4b+7 are complete or filled. The plane is closed
at band B, the last complete band, and its output covers rows 0 to 4B+7 exactly as for a plane of height
4B+8. A plane with no complete band produces no output at all. An error between two planes counts as a plane
with no complete band.

Every error counts one short plane in the status counters. The ended frame gets its frame end, status record,
histogram and totals as usual, after the closed plane has drained, or after a drain of at most 64 clocks if
nothing remains to drain.

Registers
=========

Configuration beats write the shadow set. The shadow set is copied to the active set when a frame-start beat
is accepted, so every register takes effect at the next frame start and stays unchanged for the whole frame.
Values are 24 bits wide. Unused high bits are ignored on write and read as 0. Unlisted addresses are ignored
on write and read back as 0.

.. list-table::
   :header-rows: 1
   :widths: 9 15 13 11 52

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x00
     - HEIGHT
     - [11:0]
     - 2160
     - Luma lines per plane, a multiple of 8 from 16 to 4088. The low 3 bits are taken as 0 and values below
       16 act as 16.
   * - 0x01
     - STRIPES
     - [4:0]
     - 15
     - Stripes per frame, 1 to 31. 0 acts as 1.
   * - 0x02
     - NOISE_INIT_Y
     - [23:0]
     - 256
     - Start of the luma noise state
   * - 0x03
     - NOISE_INIT_C
     - [23:0]
     - 256
     - Start of both chroma noise states
   * - 0x04
     - IIR_SHIFT
     - [6:4], [2:0]
     - 0x44
     - IIR shift, chroma in [6:4], luma in [2:0]
   * - 0x05
     - FLAT_MULT
     - [15:8], [7:0]
     - 0x4040
     - Flat multiple with 2 fraction bits, chroma in [15:8], luma in [7:0] (0x40 is 16.0)
   * - 0x10 + k
     - RATIO_Y[k]
     - [7:0]
     - 16 (k+1), 255 for k = 15
     - Luma threshold ratios, k = 0 to 15, 4 fraction bits
   * - 0x20 + k
     - RATIO_C[k]
     - [7:0]
     - 16 (k+1), 255 for k = 15
     - Chroma threshold ratios, 4 fraction bits
   * - 0x30 + i
     - GAIN_Y[i]
     - [8:0]
     - 256
     - Luma gains, i = 0 to 16, 8 fraction bits
   * - 0x50 + i
     - GAIN_C[i]
     - [8:0]
     - 256
     - Chroma gains, 8 fraction bits
   * - 0xFF
     - READ
     - [7:0]
     - none
     - Read-back command, not stored. The value names the register to read back. READ itself reads back
       as 0.

The reset value of RATIO_Y[15] and RATIO_C[15] is 255 (15.9375), the largest ratio that 8 bits hold. The
reset gains are all 1.0, so a block after reset with no configuration passes the samples through the
transform pair unchanged apart from rounding.

A register reads back as the bits that were written into its field. The adjustment of HEIGHT and STRIPES
applies where the value is used, not to the stored bits.

Read-back
---------

A READ command queues a read-back request that holds the named register's shadow and active values and the
frame number, all as they are when the command is accepted. Commands and writes are processed in beat order,
so a read after a write in the same packet returns the new shadow value. The active value changes only at a
frame start. The read-back queue holds 4 requests, and a request leaves it when the last beat of its record is
offered. A command that finds the queue full is dropped and counted in the status counters.

Sample arithmetic
=================

All arithmetic is on integers, and ``>>`` of a signed value is an arithmetic shift (floor). The rounding and
saturation functions are::

    rnd(x, s) = (x + 2^(s-1)) >> s
    sat16(x)  = min(max(x, -32768), 32767)
    clip(x)   = min(max(x, 0), 1023)

Blocks and bands
----------------

Blocks are 8x8 at a stride of 4 and lie wholly inside the plane. Band b (0 to H'/4 - 2) holds rows 4b to
4b+7, and block j (0 to W/4 - 2) holds columns 4j to 4j+7. A luma band has 63 blocks and a chroma band 31.
X[y][x] is the block's sample at row y and column x.

Forward DCT
-----------

M is the HEVC 8-point matrix, M[u][x] with u the row::

     64  64  64  64  64  64  64  64
     89  75  50  18 -18 -50 -75 -89
     83  36 -36 -83 -83 -36  36  83
     75 -18 -89 -50  50  89  18 -75
     64 -64 -64  64  64 -64 -64  64
     50 -89  18  75 -75 -18  89 -50
     36 -83  83 -36 -36  83 -83  36
     18 -50  75 -89  89 -75  50 -18

The horizontal pass comes first, then the vertical pass::

    A[y][u] = rnd(sum over x of M[u][x] * X[y][x], 4)
    C[v][u] = rnd(sum over y of M[v][y] * A[y][u], 9)

C[v][u] is the coefficient of horizontal frequency u and vertical frequency v, and C[0][0] is DC. Both passes
fit in 16 bits signed (magnitude at most 32,736), so neither saturates.

Noise estimate
--------------

The energies of a block are taken from the unshrunk coefficients::

    E_low  = sum of C[v][u]^2 over the 9 AC coefficients with u + v <= 3
    E_high = sum of C[v][u]^2 over the 16 coefficients with u >= 4 and v >= 4

Each plane p (Y, Cb, Cr) has a 24-bit unsigned noise state S_p. It is set from NOISE_INIT_Y or NOISE_INIT_C
at each frame start and is carried across the stripes of the frame.

The estimate of a band, est, is the value of S_p when the band starts, which is S_p after every flat block of
all earlier bands of plane p in this frame, earlier stripes included. It governs every block of the band.

A block is flat when::

    4 * E_low < FLAT_MULT * est

with FLAT_MULT of the plane's set. Each flat block, in block order, then updates the state::

    m   = min(E_high >> 4, 2^24 - 1)
    S_p = S_p + ((m - S_p) >> shift)

The difference m - S_p is a signed 25-bit value, ``>>`` is arithmetic and shift is IIR_SHIFT of the plane's
set. The result stays within 0 to 2^24 - 1. Note that an estimate of 0 makes no block flat.

Shrink
------

DC passes unchanged. For each AC coefficient c::

    idx = number of k in 0..15 with 16 * c^2 >= RATIO[k] * est
    g   = GAIN[idx]
    c'  = sat16(rnd(c * g, 8))

RATIO and GAIN are those of the plane's set. With an estimate of 0 every AC coefficient selects GAIN[16].

Inverse DCT
-----------

The vertical pass comes first, then the horizontal pass, each saturated::

    B[y][u] = sat16(rnd(sum over v of M[v][y] * C'[v][u], 7))
    R[y][x] = sat16(rnd(sum over u of M[u][x] * B[y][u], 10))

Overlap-add
-----------

Each output sample is covered by n_v x n_h blocks. n_v is 1 in the plane's first and last 4 rows and 2
elsewhere, and n_h is 1 in the first and last 4 columns and 2 elsewhere. The estimates are combined in this
order:

#. Within each band, the horizontal partial sum is P = sat16(R_left + R_right) where two blocks of the band
   overlap, and the single R elsewhere. This saturation applies in the band's upper and lower halves alike.
#. The vertical sum is P_upper_band + P_lower_band (17 bits, not saturated) where two bands overlap, and the
   single P elsewhere.
#. With count = n_v x n_h, the output value is ``clip((sum + count/2) >> log2(count))``.

Regions, histogram and covariance
=================================

Residual and regions
--------------------

Only luma planes have residuals. The residual of a sample is res = input - output, an 11-bit signed value
from -1023 to 1023.

Region (p, q) holds rows 8p to 8p+7 and columns 32q to 32q+31 of a luma plane, with q = 0 to 7. It exists
when 2p <= B, where B is the plane's last band, and it is flat when blocks 8q to 8q+6 of band 2p are all flat.
The decision is made in the clock when block 8q+6 of band 2p is known flat. A plane closed early loses no
admitted region, because every region with 2p <= B has all its rows output.

Histogram
---------

Every residual of a flat region, all 256 of them, updates bin = output value >> 6 of the sample::

    count  = min(count + 1, 2^24 - 1)
    energy = min(energy + res^2, 2^36 - 1)

Back-to-back updates of one bin are exact, so every update counts.

At a frame end the bins are copied to the shadow bank and cleared in the same clock. If the shadow bank still
holds a record whose last beat has not been offered, the bins are not copied, the dropped-histogram counter
steps by 1 and the bins are cleared anyway. That frame then has no histogram record.

Queue
-----

The queue has 8 slots. At its decision a flat region takes a free slot if one exists, and is otherwise skipped
and counted. The flat-region counter counts both. A slot holds its region's frame number. It is committed
when the region's last residual has been written and released when the fitter has read the region for its
last group. The fitter takes committed slots in order of admission.

Covariance terms
----------------

The neighbourhood elements e = 0 to 24 have these offsets (dy, dx):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - e
     - dy
     - dx
   * - 0 to 20
     - e div 7 - 3 (-3 to -1)
     - e mod 7 - 3 (-3 to 3)
   * - 21, 22, 23
     - 0
     - -3, -2, -1
   * - 24 (centre)
     - 0
     - 0

Term t enumerates the pairs (a, b) with a <= b, a-major, so t = 0 is (0, 0), t = 24 is (0, 24), t = 25 is
(1, 1) and t = 324 is (24, 24). In closed form, t = 25a - a(a-1)/2 + (b - a). With r[y][x] the residual at row
y and column x of the region, the region's term is::

    T_t = sum over y = 3..7 and x = 3..28 of r[y+dy_a][x+dx_a] * r[y+dy_b][x+dx_b]

The magnitude of T_t is below 130 x 2^20. The frame total of term t is the 42-bit two's complement sum of T_t
over the frame's fitted regions. It wraps, which no 4Kp60 frame can cause.

The fitter computes LANES terms at a time, in groups of 130 clocks, so a region takes ceil(325 / LANES) x 130
clocks (7,150 at six lanes). Frame f's sums go into totals bank f mod 2 only while that bank is free or owned
by frame f. Otherwise the fitter waits until the bank has been sent and cleared, and the queue fills in the
meantime.

Records
=======

Every record begins with a header beat. ``rec_tuser[3:0]`` carries the record type on every beat of the record,
and ``rec_tlast`` marks its last beat. Records are never interleaved.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Header bits
     - Field
   * - [63:48]
     - Frame number
   * - [47:40]
     - Record type
   * - [39:0]
     - Type-specific, below

.. list-table::
   :header-rows: 1
   :widths: 6 12 22 10 50

   * - Type
     - Name
     - Header [39:0]
     - Beats
     - Payload
   * - 1
     - STATUS
     - 0
     - 3
     - Beat 1: [63:48] skipped regions, [47:32] flat regions, [31:16] dropped histograms, [15:0] short
       planes. Beat 2: [63:48] dropped read-backs, [47:0] 0.
   * - 2
     - HISTOGRAM
     - 0
     - 17
     - Beats 1 to 16, bin 0 to 15: [63:40] count, [39:36] 0, [35:0] energy
   * - 3
     - TOTALS
     - [15:0] regions fitted in the frame, [39:16] 0
     - 326
     - Beats 1 to 325, term 0 to 324: 42-bit total sign-extended to 64 bits
   * - 4
     - READBACK
     - [39:32] register address, [31:0] 0
     - 2
     - Beat 1: [55:32] active value, [23:0] shadow value, other bits 0

When records are sent
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Record
     - Ready
     - Frame number and content
   * - STATUS
     - At each frame end, 1 clock after ``smp_tready`` rises at the end of the frame's last drain (in the
       clock of that rise for a frame ended by error (b), unless its beat came in place of the plane's last
       beat). When the beat of error (b) also ends the frame that it starts, ``smp_tready`` rises only after
       that frame's drain, and the first frame's STATUS is ready 60 clocks before that rise. If that beat
       came in place of the plane's last beat, ``smp_tready`` is also high for one clock at the end of the
       first frame's drain, and a beat taken in that clock is held and processed after the second drain.
     - The ended frame. The counters as they stand after the frame end, including a histogram dropped at that
       frame end. They count since reset and wrap at 16 bits.
   * - HISTOGRAM
     - At a frame end whose bins were copied, in the same clock as the frame's STATUS
     - The frame whose bins were copied
   * - TOTALS
     - Once the frame has ended, no slot of the frame remains queued or being fitted, and both banks have
       been cleared after a reset (217 clocks after the reset ends)
     - The frame. A frame with no fitted region sends all-zero totals after its frame end.
   * - READBACK
     - 3 clocks after the command is accepted, or after ``smp_tready`` rises for a command held through a
       drain
     - The frame counter at that moment (the last frame started, 0 before any frame)

Clocks are counted in rising edges. With the records port idle, the header of a record is offered 2 clocks
after the record becomes ready. A READ command meets the read-back queue in the clock in which its request
would become ready, and it is dropped if four requests are waiting then. A request whose last beat is first
offered in that clock still counts.

Status snapshots wait in a queue of four, which counts the record whose last beat has not been offered. A
frame end that finds four snapshots waiting makes no status record. The counters are cumulative, so the next
status record still includes its events.

A frame ends when its last output sample has been handed to the output FIFO. For a frame ended by an error
with nothing left to drain, it ends after a drain of at most 64 clocks. Records of a frame can therefore leave
before the last denoised samples of that frame.

Order
-----

A record ends, for the place that it holds and for the choice of the next record, in the clock in which its
last beat is first offered. A record boundary in the 3 clocks before a frame's STATUS becomes ready chooses
nothing below STATUS until then. When several records are ready at a record boundary, the next one is chosen
by fixed priority: READBACK, STATUS, HISTOGRAM, TOTALS. The order between types is otherwise free. Within one
type the records leave in the order in which they became ready. Read-backs therefore follow the command order,
and status and histogram records follow the frame order. Totals leave in frame order too: the all-zero totals
of a frame with no fitted region wait for those of every earlier frame.

Shared resources
================

The table gives the outcome wherever two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Resource
     - Requests that can meet
     - Outcome
   * - Line-buffer word
     - The writer's next word and the reader's release of that place
     - The writer writes only a word that the reader has released. When no released word is left, the input
       waits and ``smp_tready`` falls.
   * - Line-buffer word in a band's last line
     - The reader's block and the writer's word of line 4b+7 that the block needs
     - The reader waits until the word group has been written. It never reads a word before its write, also
       when the input pauses.
   * - Line-buffer port
     - A read and a write on one single-port macro in one clock
     - The read goes first and the write waits for a free clock. Only timing changes.
   * - Partial-sum word (OA0, OA1)
     - A read of the previous band's partial sum and the write of the current band's partial sum at one
       address in one clock
     - The read returns the word as it was before the write, which is the previous band's sum.
   * - Queue slot
     - A slot release and a region decision in the same clock
     - The decision sees only the slots free before that clock, and the released slot can be taken from the
       next clock. The skip count of decisions within a few clocks of a release is therefore timing-dependent.
   * - Queue slot words (Q0 to Q3)
     - Residual writes and fitter reads
     - Never on the same slot, because the fitter reads only committed slots and a slot is written only
       between its admission and its commit.
   * - Totals bank (FT)
     - The fitter's updates of frame f and the read-out of frame f - 2 or f - 1
     - A bank serves one frame at a time, identified by its frame number. The fitter waits for a bank that
       another frame owns, and the read-out starts only when no slot of its frame remains. The two share the
       macro port, and the order of their accesses changes only timing.
   * - Histogram bin
     - Updates of one bin in consecutive clocks
     - Every update counts.
   * - Histogram bins and shadow bank
     - The copy at a frame end and the residuals of the next frame, the read-out of the shadow bank and the
       next copy
     - No residual of the next frame reaches the bins before the copy, because the input is held until the
       last plane has drained. A copy never overwrites a shadow bank whose last beat has not been offered
       (the histogram is dropped instead).
   * - Status counters
     - Events and the frame end
     - The status record of a frame counts every event up to its frame end, including the short plane of
       the error that ended the frame and a histogram dropped at that frame end. No event of a later frame
       can come before the frame end, because the input is held while the last plane drains.
   * - Configuration register
     - A write and a READ of the same register
     - Processed in beat order. A READ after a write returns the new shadow value, and the active value
       changes only at a frame start.
   * - Records stream
     - Records that become ready together
     - Fixed priority READBACK, STATUS, HISTOGRAM, TOTALS at each record boundary, which is the clock in
       which the last beat of the record before is first offered
