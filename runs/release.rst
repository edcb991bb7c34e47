Release 1.0 (REL1, W7)
======================

REL1 is the whole flow of 96391b6, run from a clean clone with an empty build folder on 8 threads (detailed
routing on 12), by ``make final`` and then ``make signoff SIGNOFF_FLAGS="--release --record"``. That second
command built the views and then stopped at sign-off's first step with ``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``: signoff refuses ``--release`` together
with ``--record``. The release sign-off W7 was then run by hand on the same build, as
``signoff run signoff/fge.toml -j 12 --release``, followed by ``make final-checks``. The Makefile's comment
that named both flags is corrected in the commit that records this run. ``runs/signoff.csv`` was not
rewritten: it still holds W6's figures, and W7's ``record`` check compared all 17 of them with the release's
own and found each equal.

Flow (REL1)
-----------

.. code-block:: text

   stage            minutes
   synthesis        3.3    115,748 cells, as in S4 and R5
   floorplan        0.6
   scan             0.6
   global place     2.0
   place            7.0
   tree             6.1
   repair           13.9
   global route     109.9  setup -21.6 ps and hold -2.3 ps before repair, 4,554 cells added
   detailed route   62.9   33,958 violations after the first pass, none at the end
   fill             5.5
   ECO              10.9   func setup +7.2 ps at SS, hold +3.7 ps at FF, shift hold +6.1 ps; no swap;
                           then 6.9 to apply the empty list
   final            6.9    database, GDS and picture
   views            8.0    one session at SS, one at FF
   total            244.8

Every figure that the flow printed equals R5's. The final DEF is byte for byte R5's, and so is the layout
picture (``doc/images/fge_routed.png``). The GDS has R5's length, and the 798 bytes that differ all lie in the
date fields of the library header and of the structure headers (records BGNLIB and BGNSTR). The views equal
the committed ones: W7's ``rebuilt`` check compared ``views/fge.lef``, ``views/fge_ss.lib`` and
``views/fge_ff.lib`` with REL1's and passed. Global and detailed routing took 9 and 8 minutes longer than in
R5, on the same thread counts.

``make check-views`` on REL1's views::

   PASS: outline and 211 pin shapes of 171 pins agree
   PASS: 316 port figures of views/fge_ss.lib agree with flat timing at SS within 1.0 ps (outputs 1% where more)
   PASS: 316 port figures of views/fge_ff.lib agree with flat timing at FF within 1.0 ps (outputs 1% where more)

Release sign-off (W7)
---------------------

``signoff run signoff/fge.toml -j 12 --release`` (signoff 1.6d) on REL1 took 63 minutes and ended in::

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_sustained_samples=16384 bench_sustained_stalls=0 synth_cells=1.1575e+05 die_area_um2=39563
   core_area_um2=38701 cell_area_um2=17757 wire_length_um=7.3231e+05 power_mw=82.153 period_ns=0.941
   setup_slack_ns=0.007166 hold_slack_ns=0.003742 timed_endpoints=80387 exceptions=4 excepted_endpoints=0
   core_aspect=1.3002
   SIGNOFF PASS fge: 30 passed; not applicable: frozen, antenna, levels, faults

All 87 figures of W7's report equal W6's except the RTL simulation time (44.1 s against 48.1 s), and the text
of every one of its 268 items equals W6's except the folder names in four of them and the record items, which
W6 (a ``--record`` run) did not have. The figures of the README therefore stand for both runs; W7 is the
release run. Its main items:

.. code-block:: text

   setup    func SS +7.2 ps, TT +175.4 ps, FF +243.9 ps; shift SS +2,753.5 ps
   hold     func and shift: FF +3.7 ps, TT +12.6 ps, SS +23.0 ps
   slew     worst 289.2 ps at SS (_156945_/A2), 282.1 ps at FF (u_ola.u_s1_gate.u_icg_4/SE), limit 320 ps
   cap      worst 20.48 fF at FF (_152805_/Y), limit 23.04 fF
   clocks   clock pin slew 39.7 ps at TT (60 ps); port registers within 13.6 ps of the mean 235.9 ps at SS
            (47.05 ps)
   IR drop  VSS 1.51% (10.5 mV), VDD 1.18%
   power    82.2 mW at TT on the sustained workload
   routing  no router marker; DRC deck of 258 rules on 83 of 414 windows passes; LVS passes
   mutants  29 of 30 and 19 of 20 caught, one set aside in each
   coverage lines 99.11%, branches 97.65%

Own checks on REL1 (``make final-checks``, W7's SS parasitics), equal to R5's:

.. code-block:: text

   flop 19,402 sinks: insertion 208.6 to 254.6 ps, mean 235.9 ps, skew 46.0 ps; 15 macro pins 218.2 to 240.0 ps
   PASS insertion delay 254.6 ps within 350.0 ps
   PASS skew 46.0 ps within 80.0 ps
   Port registers: 55, from -11.2 to +9.4 ps of the mean arrival 235.9 ps
   Clock pin slew at SS: at most 52.6 ps (u_rec.u_status_queue.g_entry[1].stored[62]/CLK)
   UTILIZATION PASS: 57.8% of the core, cap 70.0%, starting 54.0%
   VT SHARE PASS: SLVT 2.48% of 128924 cells, cap 32%
   SCAN PASS: 16 chains shift their patterns
   XCHECK PASS: no control output unknown after reset

What stays open after the release, each with its reason, is the list of known limits in the README and in
the integration notes: the cell count over the plan at every lane count, the chroma bound on regions per
frame, the typical-only macro views, the two surviving mutants, the flavour-only ECO, the scan-link hold
buffers and the four-state check on the synthesized netlist only. None of them is a sign-off item: nothing
stands in ``signoff/pending``.
