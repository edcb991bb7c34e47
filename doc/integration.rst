==============================
Foresail-FGE integration notes
==============================

``fge`` is a flat ASAP7 hard block with one clock, ``clk`` at 1.0625 GHz. It takes the sample stream of one
4Kp60 channel on its west edge, sends the denoised stream from its east edge and the records stream from its
north edge, and has its clock, reset and test pins on its south edge. The die is 226.476 x 174.69 um, with
the core 1.08 um inside it on every side, and it holds nine SRAM macros. The SoC carries two instances, one
per channel. These notes give what you need to place, connect, time, power and test them. The ports and
their behaviour are defined in the interface specification, and the floorplan and budgets in the design
specification.

Release 1.4 is signed off by its sign-off W14 on release 1.2's layout. Releases 1.3 and 1.4 change only the
interface specification, so the committed views are those of release 1.2's run REL2, which REL3 rebuilt byte
for byte. The figures below that rest on the layout name the run that they come from, and hold for releases
1.2 to 1.4.

Hand-off views
==============

The views are written by ``flow/views.tcl`` from the final routed database, in one OpenROAD session for each
corner. Each session loads the libraries of its own corner and nothing else, because with both corners loaded
the fast model takes the slow clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Content
   * - GDS
     - ``build/fge/final.gds``
     - Layout of the block. The kit ships no layout of its SRAM macros, so they are empty cells under their
       master names.
   * - Abstract
     - ``views/fge.lef``
     - Outline, signal pins on their edges, the M9 supply straps as the VDD and VSS pins, and every layer
       that the block uses obstructed over the whole block
   * - Netlist
     - ``build/views/fge.v``
     - Verilog netlist after scan stitching and routing, with the macros as instances and without the
       physical-only cells (fill, taps, end caps, antenna cells)
   * - Physical netlist
     - ``build/views/fge_physical.v``
     - The same with every physical cell and the supply connections, for LVS and power analysis
   * - SPEF, SS and FF
     - ``build/views/fge_ss.spef``, ``build/views/fge_ff.spef``
     - Extracted parasitics of the routed block. The platform's extraction rules hold one process corner, so
       the two files differ only in their header.
   * - Liberty, SS
     - ``views/fge_ss.lib``
     - Timing model at SS (0.63 V, 100 C) for setup
   * - Liberty, FF
     - ``views/fge_ff.lib``
     - Timing model at FF (0.77 V, 0 C) for hold, with its output tables lowered as described below
   * - SDC, ``func``, SS and FF
     - ``views/fge_func_ss.sdc``, ``views/fge_func_ff.sdc``
     - Functional mode at 941 ps, with the port budgets below (section Constraint files)
   * - SDC, ``shift``, SS and FF
     - ``views/fge_shift_ss.sdc``, ``views/fge_shift_ff.sdc``
     - Scan shift at 5 ns

Both Liberty models are written from ``build/views/fge_func_views.sdc``, which is the functional SDC without
its ``set_driving_cell`` and ``set_load`` lines. ``write_timing_model`` counts the clock port's driving cell
into every arc (25 ps), and it keeps an output's load in the port's reduced wire and then adds the load of
its table on top (28 ps on ``dn_tvalid`` at 10 fF). Set the drivers and loads at the SoC level instead. Each
model gives the range of the block's insertion delay on ``clk`` as ``min_clock_tree_path`` and
``max_clock_tree_path``.

``write_timing_model`` keeps only the late arrival at each output. At FF the late clock-to-output lies 10 to
15 ps after the early one (9.7 to 14.8 ps in a trial on a clock tree of the placed database), and a hold
check at the SoC level needs the early one. The FF session therefore lowers each output's ``cell_rise`` and
``cell_fall`` tables by that port's difference and prints the range. Setup through the outputs at FF is
optimistic by as much, so time setup with the SS model only.

Building the views
------------------

You build the views from the repository root:

.. code-block:: text

   make views
   make check-views

``make views`` runs the flow up to ``build/fge/final.gds`` where it is not built yet, then runs
``flow/views.tcl`` once with ``VIEWS_CORNER=ss`` and once with ``VIEWS_CORNER=ff``. The views go to
``build/views``, and ``make update-views`` copies the abstract, both Liberty models and the four hand-off
SDC files to ``views``. The logs are
``build/fge/views_ss.log`` and ``build/fge/views_ff.log``. Every view begins with a line that names the
database it was written from.

``make check-views`` reads the views back. It compares the abstract's outline and pin shapes with the GDS,
and each Liberty model's port figures with flat timing of the netlist and SPEF of its corner, within 1 ps (1%
for outputs where that is more). The SS model is compared on the late side and the FF model on the early
side. The LEF check runs under ``PYTHON_EXE``, a Python with the KLayout module, which the chip machine sets.

Pins
====

Pins are placed by the floorplan and stay fixed through the flow. Each is a rectangle at the die boundary,
0.2 um deep and 0.024 um wide, on M4 on the west and east edges and on M5 on the north and south edges.
Positions are in um from the lower left corner of the die in R0.

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 8 30

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span (um)
   * - West
     - ``smp_tdata``, ``smp_tuser``, ``smp_tvalid``, ``smp_tlast``, ``smp_tready``
     - 39
     - M4
     - y 46.332 to 128.268, between LB0 and LB1
   * - East
     - ``dn_tdata``, ``dn_tuser``, ``dn_tvalid``, ``dn_tlast``, ``dn_tready``
     - 23
     - M4
     - y 37.932 to 86.268, between the OA macros and FT
   * - North
     - ``rec_tdata``, ``rec_tuser``, ``rec_tvalid``, ``rec_tlast``, ``rec_tready``
     - 71
     - M5
     - x 113.916 to 205.740, the east half short of FT
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 36
     - M5
     - x 7.836 to 218.652, ``clk`` at 113.724

The table below is generated by ``scripts/pin_table.tcl`` and lists every port by edge and position, with
the centre of its pin shape, followed by the supply straps. It was written from the placed database of the
flow on commit 40b3210 (``build/fge/5_place.odb``), whose pins are those of the final layout because no stage
after the floorplan moves a pin. Once the final database exists, you regenerate it from that database:

.. code-block:: text

   PINS_DB=build/fge/final.odb openroad -no_init -no_splash -exit scripts/pin_table.tcl

The script stops with a ``FAIL`` line and exit code 1 on a missing database or on a port without a pin
shape, and leaves the old table in place.

.. include:: pins.rst

Placement
=========

Place each instance as R0, MX, MY or R180, never turned by 90 degrees, so that its standard-cell rows and
macro rows stay horizontal and its M9 straps keep their direction. Place the adjacent ISP tile against the
west edge, the encoder front end across a channel on the east edge and the fabric bridge on the north side.
If you mirror an instance, the pin edges mirror with it.

The block's signals use M1 to M7, and M8 and M9 carry only its power grid. The abstract obstructs every
layer over the block, so route no SoC signal over it. The two instances share nothing but the clock, the
reset source and the supplies, so each can be placed beside its own channel.

Clock
=====

The clock port is at the middle of the south edge. Inside the block a buffered H-tree reaches every flop and
macro clock pin through seven cells, with the clock gates as one level of the tree. The flow aims at 300 ps
of insertion delay and 60 ps of skew at SS, and both caps apply to every sink of the routed block.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Insertion delay cap at SS
     - 350 ps
   * - Skew cap at SS
     - 80 ps
   * - Target at SS
     - 300 ps of insertion delay, 60 ps of skew
   * - Pre-route estimate at SS (run T10, placed database of commit 40b3210, clock wires estimated on M5 and
       M6)
     - Insertion 230.8 to 276.4 ps, mean 258.6 ps, skew 45.5 ps
   * - Insertion delay at SS, routed, release 1.0 (release run REL1, flow of 96391b6, sign-off's SS
       parasitics of run W7; equal to run R5's)
     - 208.6 to 254.6 ps, mean 235.9 ps, skew 46.0 ps
   * - Insertion delay at SS, routed, release 1.2 (release run REL2, flow of 7a08739, sign-off's SS
       parasitics of its sign-off W11)
     - 208.6 to 254.2 ps, mean 236.0 ps, skew 45.6 ps

Run T10 is described in the run record First clock trees, section Own tree.

The adjacent ISP tile and the encoder front end must balance their clock trees to the block's mean insertion
delay, because the sample and denoised budgets are referenced to the mean clock arrival in the block. Drive
``clk`` of each instance from a point of the SoC tree whose arrival, plus that insertion delay, matches the
arrival at the neighbours' registers. Take the figure from the routed run, not from the pre-route estimate,
which leaves out the routed clock wires and the repair after routing. The fabric bridge does not balance its
tree to the block, so the records budget is referenced to the block's clock pin instead.

Port budgets
============

The block is timed in two modes. ``func`` runs at 941 ps with ``scan_en`` and ``test_mode`` held at 0, and
``shift`` runs at 5 ns with both held at 1. Both use 28 ps of setup and 8 ps of hold uncertainty, 5% OCV
derate and 10% on the macros. The delay is the input delay for inputs and the output delay for outputs,
measured from the reference. The minimum is 0 ps for every port in both modes.

.. list-table::
   :header-rows: 1
   :widths: 30 16 20 16 18

   * - Ports
     - Neighbour
     - ``func``
     - ``shift``
     - Reference
   * - ``smp_tdata``, ``smp_tuser``, ``smp_tvalid``, ``smp_tlast``, ``smp_tready``
     - ISP tile
     - 425 ps
     - 425 ps
     - Mean clock arrival
   * - ``dn_tdata``, ``dn_tuser``, ``dn_tvalid``, ``dn_tlast``, ``dn_tready``
     - Encoder front end
     - 470 ps
     - 425 ps
     - Mean clock arrival
   * - ``rec_tdata``, ``rec_tuser``, ``rec_tvalid``, ``rec_tlast``, ``rec_tready``
     - Fabric bridge
     - 375 ps
     - 425 ps
     - Clock pin in ``func``, mean clock arrival in ``shift``
   * - ``rst_n``
     - Reset source
     - 425 ps
     - 425 ps
     - Mean clock arrival
   * - ``scan_in``, ``scan_out``
     - Test controller
     - 425 ps
     - 2.0 ns
     - Mean clock arrival
   * - ``scan_en``, ``test_mode``
     - Test controller
     - held at 0
     - held at 1
     -

Every input enters exactly one flip-flop, placed at its pin, and every output comes straight from a
flip-flop. The budgets assume a ``BUFx2_ASAP7_75t_R`` driver on every input and a load of 5 fF on every
output, 10 fF on the denoised outputs.

Constraint files
----------------

You time the block with the SDC files in ``views``, one for each mode and corner. Each is the flow's SDC of
its mode with the block's mean clock arrival at that corner written into the budgets as a number, so it reads
without the sign-off tool. The flow's own files, ``flow/fge_func.sdc`` and ``flow/fge_shift.sdc``, take the
arrival from the sign-off tool as they are read and need it installed.

.. list-table::
   :header-rows: 1
   :widths: 26 9 8 13 44

   * - File
     - Mode
     - Corner
     - Mean arrival
     - Content
   * - ``views/fge_func_ss.sdc``
     - ``func``
     - SS
     - 235.973 ps
     - Clock at 941 ps with ``scan_en`` and ``test_mode`` held at 0, budgets against the SS mean arrival
   * - ``views/fge_func_ff.sdc``
     - ``func``
     - FF
     - 170.302 ps
     - The same against the FF mean arrival
   * - ``views/fge_shift_ss.sdc``
     - ``shift``
     - SS
     - 232.518 ps
     - Clock at 5 ns with ``scan_en`` and ``test_mode`` held at 1, budgets against the SS mean arrival
   * - ``views/fge_shift_ff.sdc``
     - ``shift``
     - FF
     - 168.703 ps
     - The same against the FF mean arrival

Each file contains the propagated clock, its uncertainty, the case analysis of its mode, the derates, the
drivers and loads above, and the port delays, all against the clock edge at the ``clk`` pin. A budget that
counts from the mean arrival has the arrival added to its input delay and taken from its output delay. In
``fge_func_ss.sdc`` the 425 ps sample input budget therefore reads 660.973 ps, and the 0 ps minimum output
delay reads -235.973 ps. The records budgets count from the clock pin and are unchanged. The first line of
each file names the database that it was written from, the second the run whose views ``make update-views``
took into ``views``, and a comment above the budgets gives its mean arrival. The arrivals in the table come
from the views of the release run REL2 (release 1.2's layout; run record Release 1.2).

Use the SS files for setup and the FF files for hold, each with the netlist and SPEF of its own corner. The
mean is 65.7 ps lower at FF than at SS, so a file gives wrong budgets at the other corner. A reference
pin could serve both corners only if a port register lay within 1 ps of the mean at both, and none does.

The mean arrival is the average over the flop clock pins of the arrival midway between the early and late
clock paths, with clock gates and macros left out. It is the mean against which the flow sets the budgets.
In ``shift`` it covers only the 1,933 flops that no clock gate drives, because with ``scan_en`` at 1 OpenSTA
passes no rising edge through the gates. Under the ``shift`` files OpenSTA therefore times no scan link to or
from the other 17,469 flops.

``make check-views`` reads each file back. It times the netlist with the SPEF of the file's corner under the
file alone, measures the mean arrival there and compares it with the arrival that the file's budgets imply
against the flow's SDC of the same mode. The check fails where the two differ by more than 1 ps, and on a
file that is missing, sources another file, names a reference pin, reads with a warning, or drops or changes
a budget. It reads the files in ``views``, and ``CHECKED_VIEWS=build/views`` makes it read a new build before
``make update-views`` copies it there. A file read at the other corner fails by the distance between the
means. You can see this by reading the SS file of ``func`` at FF:

.. code-block:: text

   python3 scripts/views/check_sdc.py --corner ff --sdc views/fge_func_ss.sdc --mode-sdc flow/fge_func.sdc \
     --netlist build/views/fge.v --spef build/views/fge_ff.spef --work build/views-check/ff

Records port
------------

Because the records budget counts from the clock pin, the block's own insertion delay is part of its output
path. Of the 538 ps that remain after uncertainty and the bridge's 375 ps, the clock takes about 300 ps to
reach the output registers, and the registers sit at the north pins so that the rest covers their
clock-to-output and a short wire. If your bridge needs more than 375 ps, the budget cannot be met by the
block.

``rec_tready`` reaches its register about one insertion delay after the clock edge at the pin. The bridge may
change it as early as 0 ps after that edge, so the block's path from the pin to the register carries hold
buffers worth about the insertion delay. Do not count on a later change from the bridge to fix hold, and do
not add a retiming register between the bridge and the pin without updating the budget.

Reset and bring-up
==================

``rst_n`` is synchronous and active low, and it must be synchronous to ``clk`` at the pin. The block
registers it at the pin and is in reset from the second clock edge after ``rst_n`` is sampled low until the
second edge after it is sampled high. In reset no port accepts or offers a transfer. Bring each instance up
in this order:

#. Hold ``scan_en`` and ``test_mode`` low, and keep them low in all functional operation.
#. Apply the supplies and start ``clk``, with ``rst_n`` low.
#. Keep ``rst_n`` low for at least 4 clocks, at power-up as well, because the block clears its totals banks
   and histogram only after a reset.
#. Raise ``rst_n``. ``smp_tready`` rises in the first clock after the reset ends.
#. Send the configuration beats. They write the shadow registers, and the active set is loaded from them at
   the next frame start. A block left at its reset values passes the samples through unchanged apart from
   rounding.
#. Start the first frame with a sample beat that has ``smp_tuser[1]`` high. Sample beats before it are
   accepted and discarded.

The totals banks are cleared by 218 internal writes after the reset, which always end before the first
region reaches the fitter, so you need not wait for them.

A reset in mid-traffic cuts a denoised plane without ``dn_tlast`` and a record without ``rec_tlast``. Reset the
encoder front end and the fabric bridge's record receiver together with the block, or let them discard a
partial plane and a partial record. The ISP tile may go on sending after the reset, because the block
discards sample beats until the next frame start. Each instance can be reset on its own.

Power
=====

The supply pins are the block's M9 straps, 21 for VDD and 21 for VSS, each 1.6 um wide and running the full
height of the core. Each VSS strap has its VDD strap 3.6 um to the east, and the pairs repeat at 10.8 um.
Their positions are in the supply table of section Pins. Connect the SoC grid to every strap, with M9 straps in
line with the block's or with straps on the layer above.

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 14 38

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Role
   * - M1, M2
     - Horizontal
     - 0.018
     - Every row
     - Cell rails
   * - M5
     - Vertical
     - 0.12
     - 5.4
     - Straps over the standard cells
   * - M6
     - Horizontal
     - 0.288
     - 5.4
     - Straps over the standard cells
   * - M7
     - Vertical
     - 0.544
     - 10.8
     - Straps under the M9 straps that join M6 to M8
   * - M8
     - Horizontal
     - 1.6
     - 10.8
     - Straps
   * - M9
     - Vertical
     - 1.6
     - 10.8
     - Straps and supply pins
   * - M5, macro grid
     - Vertical
     - 0.12
     - 2.7
     - Straps over each SRAM macro, connected down to its M4 supply bars and up to M6

The block's IR budget is 3% of the supply per rail, at the power of the sustained workload with 2 mW assumed
in each of the nine SRAM macros (18 mW). It is measured at the typical corner (0.7 V), from the M9 straps
with ideal supplies there, which is 21 mV on VDD and 21 mV on VSS.

The 3% covers the block's own grid alone. In the SoC the drop of the SoC grid down to the block's M9 straps
adds to it, so the SoC's supply budget must leave room for both. The SoC's share is the SoC's to set, and it
is not part of this block's sign-off. On the routed block of release 1.0 (release sign-off W7 on REL1) the
workload takes 82.2 mW at TT, and the drop is 1.18% on VDD and 1.51% on VSS, the latter worst at the supply
terminals of the queue macro Q2. On release 1.2 (release sign-off W11 on REL2) they are 81.8 mW, 1.14%
and 1.50%, worst at the same macro.

Macros
======

The nine macros sit behind wrappers that register their read data and hold their enables off while
``scan_en`` or ``test_mode`` is high. None is turned by 90 degrees. Their places are fixed by the floorplan.
The table gives them from the placed database of commit 40b3210, in um from the lower left corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 8 34 20 10 28

   * - Macro
     - Instance
     - Master
     - Orient
     - Box (um)
   * - LB0
     - ``u_linebuf.u_lb0.g_256x64.u_macro``
     - ``fakeram_256x64``
     - R180
     - 1.080, 131.544 to 17.800, 173.544
   * - LB1
     - ``u_linebuf.u_lb1.g_256x64.u_macro``
     - ``fakeram_256x64``
     - MY
     - 1.080, 1.104 to 17.800, 43.104
   * - FT
     - ``u_covar.u_ft.g_256x128.u_macro``
     - ``fakeram_256x128``
     - MX
     - 208.576, 89.544 to 225.296, 173.544
   * - OA0
     - ``u_ola.u_oa0.u_macro``
     - ``fakeregfile_128x64``
     - R0
     - 197.776, 1.104 to 206.136, 34.704
   * - OA1
     - ``u_ola.u_oa1.u_macro``
     - ``fakeregfile_128x64``
     - R0
     - 216.936, 1.104 to 225.296, 34.704
   * - Q0
     - ``u_queue.u_q0.u_macro``
     - ``fakeregfile_128x64``
     - MX
     - 145.976, 118.344 to 154.336, 151.944
   * - Q1
     - ``u_queue.u_q1.u_macro``
     - ``fakeregfile_128x64``
     - R180
     - 154.336, 118.344 to 162.696, 151.944
   * - Q2
     - ``u_queue.u_q2.u_macro``
     - ``fakeregfile_128x64``
     - MX
     - 178.896, 118.344 to 187.256, 151.944
   * - Q3
     - ``u_queue.u_q3.u_macro``
     - ``fakeregfile_128x64``
     - R180
     - 187.256, 118.344 to 195.616, 151.944

Your SoC views need the kit's LEF and Liberty of the three masters wherever the block's physical netlist is
read. The macros have no built-in self-test, and scan does not reach their arrays.

Scan
====

The block has full scan in 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Every flop is ``SDFHx1``. After
global placement the flow plans the clock tree and stitches the flops in the order of its leaves, cutting
that order into 16 chains of near equal length at links whose clock paths part high in the tree. A port
buffer sits between each scan pin and its chain.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 14 30

   * - Chain
     - Input
     - Output
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1,208
     - Same value
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,205
     - Inverted
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,217
     - Inverted
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1,211
     - Inverted
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 1,212
     - Same value
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1,225
     - Inverted
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1,201
     - Inverted
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1,222
     - Same value
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 1,212
     - Same value
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 1,215
     - Inverted
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - 1,212
     - Same value
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 1,211
     - Inverted
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - 1,226
     - Same value
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - 1,202
     - Same value
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - 1,209
     - Inverted
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 1,214
     - Same value

The lengths are those of the chain report of the release run REL2, whose views are the committed ones,
19,402 flops in all. The order of the flops in each chain follows the clock tree, so read it from the hand-off netlist by
following each ``SI`` pin back, through any hold buffers, to the ``QN`` pin that drives it.

``SDFHx1`` has only an inverting output, so each stage of a chain inverts. A bit shifted in appears at
``scan_out`` after as many clocks as the chain has flops, inverted when that number is odd. The pattern
generator must take the polarity of each flop into account.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Phase
     - ``scan_en``
     - ``test_mode``
     - Effect
   * - Shift
     - 1
     - 1
     - Every flop takes its scan input, every clock gate is open and the macros are idle. Up to 200 MHz.
   * - Capture
     - 0
     - 1
     - Flops take their functional data, each clock gate follows its own enable, and the macros stay idle.
   * - Functional
     - 0
     - 0
     - Normal operation

Capture clocks at any period from 941 ps up are covered by the functional timing, because ``test_mode`` only
holds the macro enables off. ``scan_en`` and ``test_mode`` are constants in both modes, so no path from them
is timed. Change ``scan_en`` at least one shift period before the next clock edge, because its tree reaches
all 19,402 flops. After a test, hold
both low and reset the block before functional use, because shifting leaves test data in every flop.

Two instances
=============

The SoC carries two identical instances from the same views. Each has its own streams, registers, records
and scan chains, and the two have no shared state. Give each its own clock branch balanced to its
neighbours, and its own connection to the fabric bridge. Configure each through its own sample stream. The
records carry no instance identifier, so the bridge must keep the two records streams apart.

Known limits
============

* Release 1.0 is commit 96391b6, built by run REL1, a whole rebuild of the flow from a clean clone, with its
  release sign-off W7 (SIGNOFF PASS). The repository carries no tags, so the README names each release by
  its commit. REL1 reproduced the layout of run R5, and W7's check of rebuilt views found 1.0's committed
  views equal to REL1's.
* Release 1.2 is commit 60a7ec3, built by its release run REL2 from a clean clone and signed off by W11
  (``--release``). The committed views are REL2's. Release 1.1 was never released. The abstract and the pins
  of 1.2 are those of 1.0, and the models and the hand-off SDCs differ by the clock tree (mean arrival 236.0
  ps at SS against 235.9 ps).
* Release 1.3 is commit dc920e5, built by its release run REL3 from a clean clone and signed off by W12
  (``--release``). Its layout, views and sign-off figures are release 1.2's.
* Release 1.4 is commit 64e07e1, signed off by W14 (``--release``) on release 1.2's layout, whose views and
  figures it keeps. Its rebuild REL4 from a clean clone gave the same cells in the same places with other
  wires, setup +4.8 ps at SS, and models up to 3.6 ps from the committed ones. A block rebuilt from the
  repository can therefore differ from the committed views: time such a build with the views that it writes.
* The macro places in section Macros come from the placed database; they are fixed from the floorplan on.
* The FF model's output tables are lowered to the early clock-to-output, so setup through the outputs at FF
  is optimistic (section Hand-off views). Use the SS model for setup.
* The models are written in ``func`` mode. ``scan_en`` and ``test_mode`` carry no arcs, and neither do the
  outputs that the design ties to a constant (``dn_tdata[15:10]``, ``dn_tuser[0]`` and ``rec_tuser[3]`` in
  the trial views). Time scan shift at the SoC level with the ``shift`` budgets.
* The models list VDD and VSS as plain input pins without timing, not as supply pins. Connect them as
  supplies in your netlist.
* A model's output arc is the driver's table shifted by the arrival at the pin, so a load that you add at
  the SoC level is seen by the driver but not by the wire from the driver to the pin. ``make check-views``
  reports any port on which this costs more than its tolerance.
* The SRAM timing models of the kit are typical only, so figures that rest on them are estimates. The sign-off
  applies a 10% derate to the macros to cover them.
* The kit has no layout of the macros, so the GDS holds them as empty cells. DRC and LVS at the SoC level
  must treat them as black boxes.
* The flow's own SDC files source the sign-off's ``sdc.tcl`` for the mean clock arrival, so they read only
  where ``/opt/signoff`` is installed. The hand-off SDC files in ``views`` read without it.
* ``smp_tready`` comes from a register, so while the ISP tile holds back the last beat of a plane it is low
  in every other clock, and the last beat can wait one clock. ``rec_tready`` likewise lets a record beat
  through only in every other clock.
* Four lanes fit one region per 10,660 clocks, about 1,200 regions per flat 4Kp60 frame.
