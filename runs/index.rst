Runs
====

Every run that decided something is listed here with the commit it ran on, and has a short record beside this
table. Figures in the README name the run they come from. Timing figures after placement use ideal clocks,
with the functional SDC at SS (setup, 5% derate, 10% on the macros, 28 ps uncertainty) and at FF (hold, 8 ps).

.. list-table::
   :header-rows: 1
   :widths: 6 16 14 9 7 9 8 6 10 15

   * - Run
     - Commit
     - Stage reached
     - WNS SS (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Cells
     - Area, utilization
   * - S1
     - between 9d3fa7a and c61dbe1, ``LANES`` = 6
     - synthesis
     -
     -
     -
     -
     -
     - 120,003
     -
   * - P1
     - same as S1
     - detailed placement
     - +5.7
     - 0
     - +4.9
     -
     -
     - not recorded
     - 226.0 x 173.9 um, 54.0%
   * - S2
     - 96ac160, ``LANES`` = 4
     - synthesis
     -
     -
     -
     -
     -
     - 116,169
     -
   * - S3
     - 96ac160 with ``LANES`` = 6
     - synthesis
     -
     -
     -
     -
     -
     - 122,189
     -
   * - P2
     - 96ac160 RTL, flow of 9da8eb2
     - detailed placement
     - +2.0
     - 0
     - +5.4
     -
     -
     - 117,047
     - 224.3 x 172.5 um, 54.0%
   * - B1
     - 96ac160
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     -
   * - P3
     - de6c23d, clean clone
     - detailed placement
     - +1.0
     - 0
     - +4.3
     -
     -
     - 117,097
     - 224.3 x 172.5 um, 54.0%
   * - P4
     - d92a829 RTL, flow of the next commit, clean clone
     - detailed placement
     - -0.7
     - -3.0
     - +5.2
     -
     -
     - 117,551
     - 224.3 x 172.5 um, 54.0%
   * - T3
     - P2's database, flow/cts.tcl of the next commit
     - clock tree and post-tree repair
     - -7.9
     - -21.3
     - +1.1
     -
     -
     -
     - insertion 375.3 ps max, skew 82.7 ps
   * - C1
     - de6c23d, clean clone
     - CI: function checks, global placement, early sign-off, own checks
     -
     -
     -
     -
     -
     - 116,169
     - 224.3 x 172.5 um, 54.0%
   * - C2
     - d92a829, clean clone
     - CI: function checks, global placement, early sign-off, own checks
     -
     -
     -
     -
     -
     - 116,169
     - 224.3 x 172.5 um, 54.0%

Records:

- ``integration.rst``: first integrated bench runs (B0), four failures and their causes.
- ``first_synthesis.rst``: S1, S2 and S3, the cell count and the ``LANES`` choice.
- ``global_placement.rst``: P1 and P2, timing-driven global placement turned off.
- ``mutants.rst``: B1, the surviving mutants and the tests that now catch them.
- ``reset_check.rst``: the four-state reset check and the reset of the denoised sideband.
- ``clock_tree.rst``: T1 to T3, the first clock trees and why they miss the caps.
- ``ci_rehearsal.rst``: C1 and C2, the whole CI from a clean clone, and the function figures it gave.
- ``own_checks.rst``: the project's own checks, each on a bad input and on a good one.
