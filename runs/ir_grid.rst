Supply grid over the queue macros (I1)
======================================

W2 missed the static IR drop limit of 3% per rail: VDD 3.44% and VSS 3.66% (24.1 and 25.7 mV at 0.7 V). The
worst nodes were the supply terminals of the queue macros Q3 and Q0, and the cells between the two macro pairs
dropped up to 19 mV, while the rest of the core stayed under 12 mV. By 10 um tiles of W2's VDD map:

.. code-block:: text

   tile (x, y)   worst drop (mV)
   190, 130      24.1      Q3
   150, 130      23.6      Q0
   160, 120      18.7      between Q1 and Q2
   180, 130      17.3      Q2
   160, 130      17.3

Cause
-----

Each of the nine macros is judged with 2 mW (2.9 mA), and the four queue macros stand side by side in
x 146 to 196 um, y 118 to 152 um. Their M4 supply bars are joined by M5 straps of the macro grid, which join the
core's M6 straps. Those M6 straps reach M7 only where an M7 strap crosses them, and M7, M8 and M9 repeated
every 21.6 um, with M7 at x 159.5 and 181.1 um in that area. The current of Q0 and Q3 therefore ran along
0.288 um M6 straps for up to 11 um before it met M7, and the M9 straps, which are the block's supply pins and
sign-off's sources, stood 21.6 um apart.

Trial
-----

The grid was rebuilt on a copy of R2's global-route database (same cells and places as W2, without signal
wires) and solved with OpenROAD's ``analyze_power_grid``, fed with W2's instance powers, the layer resistances
of W2's ir step and the M9 straps as the sources. This is an estimate to choose the change, not a check: the
figure that counts is sign-off's on the routed design. The unchanged grid gave W2's figure exactly, so the
trial repeats sign-off's solve on this placement.

.. code-block:: text

   grid                                              VDD      VSS
   as in W2 (M7 to M9 every 21.6 um)                 3.44%    3.66% (W2)
   M7, M8, M9 every 10.8 um                          1.14%    1.51%
   same, and macro-grid M5 straps every 1.35 um      1.06%    (not solved)

With M7 to M9 every 10.8 um the worst nodes are still the queue macros' terminals (8.0 mV on VDD, 10.5 mV on
VSS). The denser M5 straps over the macros gained 0.08 points and take M5 tracks over the macros, so they were
not taken.

Change
------

``flow/floorplan.tcl`` (cdc6c77) sets the pitch of the M7, M8 and M9 straps to 10.8 um, widths and spacings
unchanged. M8 and M9 carry only supply, so the change costs signal tracks only on M7, where the straps of both
nets now take about 12% of the tracks instead of 6%. The block has 21 VDD and 21 VSS pins on M9 instead of 11
each. The whole flow runs again from the floorplan (R3), and W3 judges the drop.
