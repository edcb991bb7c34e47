Own checks on good and bad inputs
=================================

Beside sign-off, the project keeps six checks of its own: the SLVT share, the four-state reset check, the scan
shift, the floorplan check, the clock insertion and skew report, and the utilization report. Each was run
once on a bad input, and the SLVT share, the four-state check, the floorplan check and the utilization report
also on a good one. The inputs are the synthesized netlist and the placed database of the flow on commit
40b3210 (RTL of 537dc90, ``LANES`` = 4), copied into a work folder. The bad inputs are copies changed as the
table says. No flow stage was rebuilt for these runs.

You run the checks from the repository root:

.. code-block:: text

   python3 scripts/vt_share.py NETLIST_OR_DEF [--max PERCENT]
   python3 scripts/xcheck/xcheck.py --netlist NETLIST --build FOLDER
   python3 scripts/scan_shift/scan_shift.py --odb DATABASE --chains CHAIN_REPORT --build FOLDER
   CHECK_DB=DATABASE openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
   CLOCK_DB=DATABASE openroad -no_init -no_splash -exit scripts/clock_report.tcl
   UTIL_DB=DATABASE openroad -no_init -no_splash -exit scripts/utilization.tcl

The utilization report also reads ``UTIL_START_DB`` (the globally placed database beside ``UTIL_DB`` by
default) and ``UTIL_MAX`` (70% by default).

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 14 30 46 10

   * - Check
     - Bad input
     - What it printed
     - Exit code
   * - SLVT share
     - Netlist with every ``DFFHQN``, ``INV`` and ``XOR2`` cell turned from LVT to SLVT by ``sed`` (45,611
       cells)
     - ``VT SHARE FAIL: SLVT share 39.41% is above 32%``
     - 1
   * - Four-state check
     - Netlist in which the reset term of the ``u_rec.rec_tvalid`` flop (pin B of the OA21 gate at its D
       input) is tied high
     - ``rec_tvalid unknown in 1 clocks``, ``rec_tdata unknown in 1 clocks``,
       ``XCHECK FAIL: 2 outputs unknown after reset``
     - 1
   * - Utilization
     - The final database, not built yet
     - ``UTILIZATION FAIL: database build/fge/final.odb is missing``
     - 1
   * - Utilization
     - Placed database with ``UTIL_MAX=50``
     - ``UTILIZATION FAIL: utilization 54.6% is above 50.0%``
     - 1
   * - Utilization
     - Placed database cut after its first megabyte
     - ``UTILIZATION FAIL: cannot read ...: odb file ... is invalid``
     - 1
   * - Floorplan check
     - Floorplan database, before the scan swap
     - ``FAIL utilization 50.3% (target 54% +/- 2)``, ``FAIL chain 0: 0 flops`` for all 16 chains, 19,402
       flops ``not a scan flop``, ``Floorplan check failed: 19419 items``
     - 1
   * - Floorplan check
     - Missing database
     - ``FAIL database ... is missing``
     - 1
   * - Scan shift
     - Chain report with chain 0 one flop short (1,211)
     - ``19402 scan flops in ..., 19401 in the chain report``, ``SCAN FAIL: the netlist and the chain
       report disagree on the scan flop count``
     - 1
   * - Clock report
     - Missing database
     - ``FAIL database ... is missing``
     - 1
   * - Clock report
     - Tree of T10 with ``CLOCK_INSERTION_CAP=100``
     - ``FAIL insertion delay 276.4 ps is over the cap of 100.0 ps``
     - 1
   * - Pin table
     - Missing database
     - ``FAIL database build/pins-work/missing.odb is missing``
     - 1
   * - Pin table
     - Placed database with the pin shape of ``rec_tdata[7]`` removed
     - ``FAIL no pin shape on 1 of 171 ports: rec_tdata[7]``
     - 1

With its reset cut, ``rec_tvalid`` is unknown only in the first clock checked. The load logic in front of the
flop is known one clock later and gives the flop a value, so the four-state check catches this lost reset by
a single clock.

Good inputs
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 32 40 10

   * - Check
     - Input
     - Result
     - Exit code
   * - SLVT share
     - Synthesized netlist
     - ``VT SHARE PASS: SLVT 0.00% of 115748 cells, cap 32%``
     - 0
   * - SLVT share
     - Placed DEF
     - ``VT SHARE PASS: SLVT 0.07% of 116689 cells, cap 32%`` (86 SLVT cells)
     - 0
   * - Four-state check
     - Synthesized netlist
     - ``XCHECK PASS``, 119 clocks checked, 2 record beats, compiled in 18.9 s and simulated in 18.0 s
     - 0
   * - Utilization
     - Placed database
     - ``UTILIZATION PASS: 54.6% of the core, cap 70.0%, starting 54.0%``
     - 0
   * - Floorplan check
     - Globally placed database
     - ``Floorplan check passed``, utilization 54.0%, 19,402 of 19,402 scan flops on the chains
     - 0

The utilization report sorts the placed database as follows. The core is 224.316 x 172.530 um (38,701.2 um2).

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
     - Area (um2)
     - Share of the core
   * - Logic cells
     - 116,689
     - 16,525.3
     - 42.7%
   * - Clock tree cells
     - 0
     - 0
     - 0
   * - Tap cells
     - 4,333
     - 126.4
     - 0.3%
   * - Fill and decap
     - 0
     - 0
     - 0
   * - Macros
     - 9
     - 4,494.3
     - 11.6%
   * - Utilization (cells, taps and macros)
     -
     - 21,146.0
     - 54.6%

Two rows were exercised on other databases, since the placed one has neither. On a copy of the placed
database filled by ``filler_placement`` in the work folder, 370,205 fill and decap cells (16,288.3 um2) were
counted apart and the utilization stayed at 54.6%. On the tree database of a first clock-tree trial on an
earlier placement of the same outline, 3,267 cells drive clock nets (2,870 tree and delay buffers, 396 clock
gates and the clock port's buffer, 773.7 um2), and the utilization was 56.7%.

Not run
-------

- The scan shift was not run on a good input. Its Verilator build uses four jobs, more than the threads these
  runs were allowed. Run C2 (record CI from a clean clone) is its last pass.
- The clock report was not run on a clock tree, as none exists for this placement. It fails on the caps of
  the trial trees (record First clock trees).
- The final database does not exist yet, so its utilization is still to be measured.

Tool check
----------

``flow/check_tools.sh`` runs ahead of synthesis in every make run that reaches it (``make tools`` alone). It
checks the commands and the platform that every stage needs, ``PYTHON_EXE`` and its KLayout module where the
target reaches the GDS or the views check (``final``, ``views``, ``check-views``), and ``signoff``, Verilator
and Icarus for ``make signoff``. With an empty build folder:

.. code-block:: text

   $ env -u PYTHON_EXE make final
   Missing: PYTHON_EXE, a Python with the klayout module (on the chip machine /opt/eda/bin/python3)
   Tool check failed: 1 missing
   make: *** [Makefile:53: tools] Error 1

It stopped after 1.5 s, before synthesis. With ``PATH=/usr/bin:/bin`` it named ``yosys``, ``openroad`` and
``signoff`` as missing. With the chip machine's usual environment it printed ``Tool check passed``.

Hand-off constraint check
-------------------------

``scripts/views/check_sdc.py``, which ``make check-views`` runs on each hand-off SDC file, was run on the
views written from BL1's rebuild of the REL1 layout. All four files passed, each within 0.001 ps of the mean
arrival that a fresh session measured at its corner (func 235.902 ps at SS and 170.736 ps at FF, shift
232.285 ps and 169.038 ps). The ``func`` SS file read at FF failed, exit 1::

   +65.166 ps from the mean 170.736 ps of flat timing at FF

The flow's own ``flow/fge_func.sdc`` given as a hand-off file failed on its ``source`` line, and a copy with
a misspelled port failed on the warning that reading it gave.

On R7's views (run record Release 1.1 build) all four files passed again, within 0.001 ps of the means that
flat timing measured (func 237.831 ps at SS and 172.149 ps at FF, shift 236.265 ps and 171.664 ps).

Run name of the committed views
-------------------------------

``make update-views`` writes the run that built the views into the header of each committed hand-off SDC.
Run without ``VIEWS_RUN`` it stopped before copying anything, exit 2::

   update-views: name the run that built the views, VIEWS_RUN=...

With ``VIEWS_RUN=R7`` on R7's build it copied the views and wrote
``# Taken into views/ by make update-views from run R7 (runs/index.rst)`` as the second line of each file.
