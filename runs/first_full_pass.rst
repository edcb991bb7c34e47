First full pass (S4, P5, R1, W1)
================================

The first full pass takes the final RTL from synthesis to a routed and filled GDS and runs sign-off whole,
so that every check judges the design once. It used the clock tree as it stood at the start (T3 of
``runs/clock_tree.rst``), because the new tree was still being built. Its failures are the work list of the
closure.

Synthesis and placement
-----------------------

S4 synthesized the RTL of 537dc90, in which the fitter's update counter follows ``LANES`` (design review,
finding M1). The count fell by one flop and the record queues' sharing (d92a829) took 421 cells:

.. code-block:: text

   cells       115748
   LVT         115353
   RVT         395
   flops       19402
   clock gates 395

P5 placed it on the fixed outline (core 224.316 x 172.53 um, starting utilization 54.0% by the floorplan
check). Two changes to placement came with it. The record output registers and their buffers are moved under
the north pins before legalization, because the records budget counts from the clock pin. Setup repair keeps
20 ps of margin for the tree and the routing, where P4 had stopped at zero:

.. code-block:: text

   5_place 442.66 s 2960568 kB
   cells 116689  LVT 115640  SLVT 86 (0.1%)  RVT 963
   setup at SS  worst 21.1 ps  total 0.0 ps
   hold at FF   worst 4.6 ps  total 0.0 ps

Clock tree, repair and global route
-----------------------------------

The T3 script on P5 gave an insertion delay of 312.6 to 405.2 ps and 92.6 ps of skew, with the macros the
latest sinks (364.3 to 405.2 ps). Its own repair inserted 7,542 hold buffers. The post-tree repair stage then
took setup at SS to +15.3 ps with 15 ps of margin, and hold in scan shift needed no buffer:

.. code-block:: text

   after the tree  setup at SS 3.2 ps  hold at FF 1.8 ps
   cells added  setup repair 21  hold repair 15
   scan shift before its repair  hold at FF 5.1 ps  misses scan 0 data 0 other 0  buffers added 0
   setup at SS  worst 15.3 ps  total 0.0 ps

Global routing on M2 to M7 left no overflow, with M2 the fullest layer at 52%:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              709524        366156           51.61%             0 /  0 /  0
   M3             1209253        414416           34.27%             0 /  0 /  0
   M4              928239        284431           30.64%             0 /  0 /  0
   M5              938373         77979            8.31%             0 /  0 /  0
   M6              644407         74372           11.54%             0 /  0 /  0
   M7              686784          3928            0.57%             0 /  0 /  0
   Total          5116580       1221282           23.87%             0 /  0 /  0

The global routes cost 34 ps of setup and 16 ps of hold against the placement estimate, and repair on them
(746 cells) ended at +2.9 ps of setup at SS and +4.7 ps of hold at FF. The stage took 81 minutes, 23 of them
in the first global route. Much of it went to ``scan_en``, which reached all 19,802 scan-flop enables through
one port buffer: case analysis holds it in both modes, so repair had never buffered it (GRT-0281).

The first detailed route stopped at once on a deprecated option (DRT-0509, ``-bottom_routing_layer``); the
layers now come from ``set_routing_layers`` alone.

Detailed route, fill and GDS
----------------------------

Detailed routing on twelve threads ended with no violation. The first pass left 35,147, mostly end-of-line
keep-outs and spacing on M2, and the count fell quickly:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 35147.
   [INFO DRT-0199]   Number of violations = 4686.
   [INFO DRT-0199]   Number of violations = 3378.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   9_droute 5746.19 s 20873764 kB

Fill first stopped on DPL-0050 (no fillers for RVTN), because the RVT hold buffers and clock gates need
fillers of their own flavour beside them. With the fillers of all three flavours it placed 531,698 cells.
The GDS holds the three macro masters as empty cells, since the kit has no layout of them.

The routed design has 129,294 cells, 3,781 of them SLVT (2.92%), and a utilization of 58.3% by the own
utilization report (cells, taps and macros over the core).

Whole sign-off (W1)
-------------------

``signoff run signoff/fge.toml -j 8 --record`` took 61 minutes on the layout above. It ended in SIGNOFF
FAIL, but every failure except those below was a pending row under which nothing failed any more. Those rows
have been removed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - slack
     - Setup met everywhere: +20.3 ps at SS (``u_ola.advance`` to ``u_noise.factor[0][1]``), records outputs
       +29.9 ps. Hold at FF -6.0 ps on 55 of 39,918 endpoints in both modes, all scan links.
   * - electrical
     - Slew over on 19,854 pins of ``scan_en`` (1,389 ns at SS). Capacitance is within its limits.
   * - ir
     - VDD 3.45% (24.2 mV), VSS 3.67% (25.7 mV), both worst at Q3 (191.4, 135.0)
   * - structure
     - 8 constant outputs not listed (the zero-extended ``dn_tdata[15:10]``, ``dn_tuser[0]`` and
       ``rec_tuser[3]``). They are listed since, with their reason.
   * - routing, drc, lvs
     - No router marker, open or short; the deck ran 258 rules on 83 of 414 windows with no marker outside
       the rules that stock blocks break; LVS traced 128,530 nets with no open or short
   * - equiv, rtl, gatesim
     - All 19,402 registers and 93 outputs proved equal to the synthesized netlist. The RTL match rests on
       random cycles for 5 of 59,810 points (``u_shrink`` squares). Every bench run passes on both netlists
       from three random starts and from all ones.
   * - clocks
     - Port registers within 39.1 ps of the mean arrival (limit 47.1 ps), clock pin slew 53.7 ps at TT
   * - power
     - 85.5 mW on the workload at TT, 100% of the pins annotated

Worst slack of W1 by mode and corner, from sign-off's report:

.. code-block:: text

   func  SS setup          +20.3 ps  u_ola.advance/QN to u_noise.factor[0][1]/D
   func  SS output_setup   +29.9 ps  u_rec.rec_tdata[34]/QN to rec_tdata[34]
   func  SS hold            +5.2 ps  u_idct.horizontal.odd_scaled[1][19]/QN to u_idct.transpose.rows[2].columns[1].value[8]/SI
   func  SS output_hold    +73.2 ps  u_resid.delay_line[0][447]/QN to scan_out[15]
   func  TT output_setup  +154.1 ps  u_rec.rec_tuser[2]/QN to rec_tuser[2]
   func  TT setup         +227.8 ps  dn_tready to u_ola.u_output_gate.u_icg/ENA
   func  TT hold            +1.3 ps  u_idct.horizontal.odd_scaled[1][19]/QN to u_idct.transpose.rows[2].columns[1].value[8]/SI
   func  TT output_hold    +47.3 ps  u_resid.delay_line[0][447]/QN to scan_out[15]
   func  FF output_setup  +221.4 ps  u_rec.rec_tuser[2]/QN to rec_tuser[2]
   func  FF setup         +276.5 ps  dn_tready to u_ola.u_output_gate.u_icg/ENA
   func  FF hold            -6.0 ps  u_resid.delay_line[0][266]/QN to u_idct.transpose.rows[6].columns[3].value[10]/SI
   func  FF output_hold    +31.2 ps  u_resid.delay_line[0][447]/QN to scan_out[15]
   shift SS setup        +2715.8 ps  scan_in[15] to u_ola.u_oa1.read_data[48]/SI
   shift SS output_setup +2783.2 ps  u_fdct.vertical.odd[1][15]/QN to scan_out[1]
   shift SS hold            +5.2 ps  u_idct.horizontal.odd_scaled[1][19]/QN to u_idct.transpose.rows[2].columns[1].value[8]/SI
   shift SS output_hold    +73.2 ps  u_resid.delay_line[0][447]/QN to scan_out[15]
   shift TT setup        +2811.2 ps  scan_in[15] to u_ola.u_oa1.read_data[48]/SI
   shift TT output_setup +2836.6 ps  u_ola.u_oa1.read_data[12]/QN to scan_out[14]
   shift TT hold            +1.3 ps  u_idct.horizontal.odd_scaled[1][19]/QN to u_idct.transpose.rows[2].columns[1].value[8]/SI
   shift TT output_hold    +47.3 ps  u_resid.delay_line[0][447]/QN to scan_out[15]
   shift FF output_setup +2859.9 ps  u_ola.u_oa1.read_data[12]/QN to scan_out[14]
   shift FF setup        +2863.7 ps  scan_in[14] to u_ola.u_oa1.read_data[3]/SI
   shift FF hold            -6.0 ps  u_resid.delay_line[0][266]/QN to u_idct.transpose.rows[6].columns[3].value[10]/SI
   shift FF output_hold    +31.2 ps  u_resid.delay_line[0][447]/QN to scan_out[15]

The worst hold path shows the cause. Launch and capture split high in the tree, and the capture side runs
through four of the tree builder's delay buffers, so the 5% derate on the unshared part outweighs two hold
buffers:

.. code-block:: text

   Startpoint: u_resid.delay_line[0][266]
   Endpoint: u_idct.transpose.rows[6].columns[3].value[10]
       0.0796 ^ clkbuf_3_5_0_net1/Y (BUFx12_ASAP7_75t_SL)       common to both
       0.1785 ^ u_resid.delay_line[0][266]/CLK                  launch
       0.1104 ^ delaybuf_29_clk/Y ... 0.1567 ^ delaybuf_26_clk/Y
       0.2404 ^ u_idct.transpose.rows[6].columns[3].value[10]/CLK  capture
      -0.0060   slack (VIOLATED)

The own clock report on the routed database with sign-off's SS parasitics:

.. code-block:: text

   Port registers: 56, from -19.0 to +35.4 ps of the mean arrival 333.0 ps
   Clock pin slew at SS: at most 58.4 ps (u_ola.s3_plane[0]/CLK)
   Latest sinks
       392.5 ps  u_queue.u_q2.u_macro/rclk
   FAIL insertion delay 392.5 ps is over the cap of 350.0 ps
   FAIL skew 99.7 ps is over the cap of 80.0 ps

Own checks on the final layout: utilization 58.3% (cap 70%), SLVT 2.92% (cap 32%). The scan shift check
first stopped on the final netlist, whose clock gates (ICGx4) had no model; each gate size now has one.

What follows
------------

The second pass (P6, T11) carries the fixes for three of the four misses: the T10 tree, which was 230.8 to
275.1 ps with 44.3 ps of skew before routing; a buffered ``scan_en``; and every port buffer at its pin. Its
global route took 35 seconds against 23 minutes. The IR drop at Q3 needs a change of the grid over the queue
macros, which reruns the flow from the floorplan.
