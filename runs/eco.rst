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
