First timing ECO (E1)
=====================

``flow/eco.tcl`` is the ECO stage on the routed and filled database: it extracts the layout with the
platform's rules, removes the fillers, buffers ``scan_en`` and ``test_mode`` with their case analysis lifted,
repairs hold with 8 ps of margin and then setup, legalizes with every unchanged cell locked, drops the wires
of each net on a new or resized cell and routes them again, fills, and reports on a fresh extraction.

E1 ran it on a copy of R1's filled database. The extraction gave the same slack as sign-off's (setup +20.3
ps, hold -6.0 ps), and the changes were:

.. code-block:: text

   Routed: setup at SS 20.3 ps, hold at FF -6.0 ps
   [INFO RSZ-0038] Inserted 373 buffers in 6 nets.
   [INFO RSZ-0046] Found 2342 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2322 hold buffers.
   ECO added or resized 2697 cells
   Routing 4997 nets again

Detailed routing then ran for 47 minutes, peaked at 27 GB and stopped with a segmentation fault:

.. code-block:: text

   Error: checkConnectivity break, net scan_in[6]
   Command terminated by signal 11

The cause has not been found. ``scan_in[6]`` is on no cell that the ECO changed, so its wires were kept,
while its port buffer's neighbours moved. The stage is therefore not part of the flow yet. The 8 ps margin
also took in 2,342 endpoints for 55 that missed, which is more change than an ECO should make. The next
attempt destroys the wires of every net on a cell that moved or changed, repairs with a smaller margin, and
runs on R2, which the ECO is meant for.

Second and third attempts (E2, E3): route only what changed
-----------------------------------------------------------

E2 ran the stage of E1 on R2 with the wires of every net on a new, resized or moved cell dropped, hold repaired
in both modes with a 2 ps margin, and slew repaired with the scan-enable case analysis lifted. Its extraction
read func hold -5.1 ps and shift hold -1.2 ps (W2: -5.8 ps). The repairs were small:

.. code-block:: text

   [INFO RSZ-0038] Inserted 15 buffers in 9 nets.
   [INFO RSZ-0032] Inserted 8 hold buffers.      (shift)
   [INFO RSZ-0032] Inserted 44 hold buffers.     (func)
   ECO added, resized or moved 67 cells
   Routing 128 nets again

The detailed router then read 921,184 guides, assigned tracks to 534,757 vertical wires and went on as if every
net were unrouted: 1,524,876 violations at 40% of its first pass and 24 GB, after 48 minutes. It was stopped.
The router routes every net that has guides, wires or not. This is also what E1 met.

Two trials on the platform's small example design (``gcd``, 444 nets, in a scratch folder) showed the router's
behaviour, with 13 nets changed by a forced hold repair:

.. code-block:: text

   same session, second detailed_route        all nets routed again (track assignment on 1,469 wires)
   new session, guides kept only on the 13    13 nets routed, violations rose from 4 to 75 in 60 passes
   new session, guides kept on the 13 and     282 nets routed, 0 violations in 4 passes
     on every net within 2 um of a changed cell, wires dropped there

E3 ran the last of these on R3 (38 cells changed, 69 nets, and 6,153 neighbours within 2 um routed again, the
guides of 119,196 nets cleared). On the full block the router again reported the whole design as violating
(2,820,515 violations at 90% of its first pass, 26 GB) and was stopped. A net that keeps its wires but has no
guides is not left alone at this size.

So an ECO that adds cells costs a whole detailed route here (an hour on twelve threads), which is a new route
of the block and not an ECO.

Fourth attempt (E4): threshold flavours only
--------------------------------------------

The cells of the three flavours share their layout, so a swap leaves every wire, via and filler in place.
``flow/eco.tcl`` now does only that, on its own extraction of R3's filled database (the extraction gave W3's
setup and hold to the tenth of a picosecond: +9.5 ps and -1.6 ps). In rounds, until nothing changes, it speeds
by one flavour the drivers of pins within 5 ps of the slew limit, and slows by one flavour the cells of every
hold path within 3 ps in func and in shift whose setup slack through them stays above 25 ps. The stage is
``make eco`` (``build/fge/11_eco.odb``); it is not yet in the chain to the final database.

It took three tries on R3:

.. code-block:: text

   try 1  crashed in the timer on its first query after a bare swapMaster; replace_cell keeps the graph
   try 2  39 swaps: setup +9.5 -> -2.7 ps, hold -1.6 -> +0.1 ps. The paths from scan_in are timed against
          a register's clock pin, so their pin lists carry that clock path, and 27 tree buffers were slowed.
   try 3  clock network left out: 9 swaps, setup +9.5 ps, hold -1.6 -> -1.3 ps, then no more candidates

Try 3 fixed the ``scan_in`` paths (``scan_in_buffer_7`` to the slow flavour) and left two endpoints in
``u_idct`` at -1.3 ps whose cells are either already of the slow flavour or within 25 ps of setup. Of the
slew misses it could reach only drivers; the constant-0 net's 541 ps comes from its length, which no flavour
changes. Its own slew count is not reported: the stage sets its limit on the whole design, which also takes in
clock pins that the libraries allow more (461 pins over 320 ps by that count against sign-off's 36).

No whole sign-off run was made on its result, since it closes neither open check. Hold at -1.3 ps and the tie
net's slew need cells added, and adding cells here costs a whole detailed route (E2, E3); the next pass
therefore fixes both before routing: one tie cell for each group of loads, and more hold margin on the paths
from the scan ports.

Fifth attempt (E5): the slew misses of R4
-----------------------------------------

W4 on R4 left 8 pins over the slew limit at SS on two nets (``runs/fourth_pass.rst``): the scan-enable branch
driven by ``load_slew1442`` (BUFx24, RVT) and the QN net of ``u_covar.element[53]`` (SDFHx1, LVT). The stage's
extraction of R4's filled database gave W4's setup and func hold to the tenth of a picosecond (+5.6 ps and
+2.8 ps); its shift hold read +3.7 ps where W4 read +2.8 ps.

.. code-block:: text

   try 1  flow/eco.tcl of 0fba6ed: 1 swap, the buffer RVT -> LVT. Each cell was swapped once, and the
          flow's dont-use list (SDF*) barred the flop's own SLVT twin, so nothing more was found.
   try 2  flow/eco.tcl of 772cf20: a driver may be sped again in a later round, and a cell already in the
          netlist may take its own other flavour. 3 swaps in two rounds: the buffer to SLVT, the flop to
          SLVT; setup +5.6 ps, hold +2.8 ps and shift hold +3.7 ps unchanged.

A what-if in OpenSTA with the same two swaps on W4's parasitics found no pin over the limit at SS, and three at
FF, on the clock gates' SE pins of the scan-enable branch:

.. code-block:: text

   pin                                  W4 at FF    with the swaps
   u_hist.u_shadow_gate.u_icg_2/SE      333.8 ps    330.4 ps
   u_hist.u_shadow_gate.u_icg_4/SE      331.0 ps    327.6 ps
   u_hist.u_shadow_gate.u_icg_7/SE      325.7 ps    322.4 ps

The SE pins take 0.55 fF at FF against 0.46 fF at SS, and the branch's wire sets the slew at its far end, so
the driver's flavour moves it by only 3 ps. Try 2 is in the chain to the final database from 772cf20 on; its
whole sign-off run is W5. The branch itself is split before routing in the next pass (R5: a slew margin of 20%
on the global routes).

W5, the whole sign-off run on E5 (R4 with try 2, flow of 6abae67), ended in SIGNOFF FAIL on LVS and DRC, with
the slew check OPEN at FF on the three pins of the what-if (worst 330.4 ps) and none over at SS; setup, hold,
IR drop and the other checks passed with W4's figures. LVS found 19 wire pieces of the GDS missing, and DRC
found 26,368 ``V1.M2.EN.2`` markers, 2,103 ``M3.S.6`` and 281 ``M2.S.6`` among others, none of which W4 had on
the same routes. The cause is the stage's own extraction: ``extract_parasitics`` rewrites the stored wire of
every net it reads, and the stage then wrote that database. A compare of the NETS sections of the DEFs of R4's
filled database and of E5's final database, made with a one-off script that is not in the repository, found
129,413 of 129,557 nets changed, with the patches and end extensions of the router's wires lost, although only
three cells had been swapped.

From 040fcef on, ``flow/eco.tcl`` chooses the swaps and writes them to ``11_eco_swaps.txt`` without writing a
database, and ``flow/eco_apply.tcl`` applies the list to the filled database in a session that extracts
nothing, and writes ``11_eco.odb``. It stops on a missing list, an unparsed line, an instance or master the
database lacks, and on a swap that changes more than the threshold flavour.
