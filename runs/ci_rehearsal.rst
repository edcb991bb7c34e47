CI from a clean clone (C1 to C12)
=================================

``bash .ci/run`` ran in a fresh clone of commit de6c23d with an empty ``HOME`` and ``CI=true``, as CI runs it.
It took 20 minutes and ended:

.. code-block:: text

   XCHECK PASS: no control output unknown after reset
   SCAN PASS: build/scan_shift/scan.v
   figures: bench_sustained_samples=16384 bench_sustained_stalls=0
   ci: 6 passed, 0 failed

The function checks ran beside the flow. The mutant survivors of run B1 that got better tests are now caught:

.. list-table::
   :header-rows: 1

   * - Figure
     - B1 (96ac160)
     - C1 (de6c23d)
     - Bar
   * - Lines covered
     - 99.1%
     - 99.1%
     - 90%
   * - Branches covered
     - 97.5%
     - 97.7%
     - 90%
   * - Mutants caught, all modules
     - 28 of 30
     - 29 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 19 of 20
     - 14 of 20
   * - Sustained samples, stalls
     - 16,384, 0
     - 16,384, 0
     - at least 16,384, 0

The two survivors left are the bin count's saturation flag, which only 16.7 million updates reach, and a bit of
the fitter's update counter that four lanes never set (record Coverage and mutants). The early sign-off on the
globally placed database passed lock, taps, sdc, constrained and exceptions, the floorplan check passed every
item, and the scan shift check flushed all 16 chains (1,212 or 1,213 flops each, 19,403 in all).

The flow stages took 200 s (Yosys), 30 s (link), 131 s (floorplan), 147 s (scan swap) and 121 s (global
placement and stitching) at 8 threads.

C2 repeated the whole CI on commit d92a829, after the two record queues of the records unit were merged into
one module. It ended ``ci: 6 passed, 0 failed`` in 20 minutes, with 99.1% of lines, 97.6% of branches, 29 of
30 mutants and 19 of 20 control mutants caught, and the same two survivors.

C3 repeated the whole CI on commit f35d3a1, from a clean clone with an empty HOME, while a detailed route and
an ECO ran beside it at lower priority. It ended ``ci: 6 passed, 0 failed`` in 23.5 minutes: the early
sign-off and the floorplan check passed on the fixed outline, the four-state check passed with the new clock
gate shells, the scan shift flushed all 16 chains of 19,402 flops, and the function checks passed (mutants 29
of 30 and 19 of 20, with the survivors of the design review's finding M1 and of the bin count's saturation).
The run without the lock check is expected in a clone that has no locked files beside it.

C4 repeated the whole CI on commit ad95ab6, from a clean clone with HOME empty, beside a global route at 8
threads. It ended ``ci: 6 passed, 0 failed`` in 19 minutes, with the same two survivors of the mutant runs.
A first try of C4 under ``env -i`` (no variable but PATH, HOME and the tool paths) never ended: Yosys waited
in the ABC pass for 49 minutes with ABC idle, where the same synthesis takes about 3 minutes. Synthesis alone
under ``env -i`` hung the same way with TERM unset and with ``TERM=dumb``, and ended in 4.5 minutes with
``TERM=xterm``, with a netlist byte for byte equal to the one of a normal environment (SHA-1 of
``1_synth.v``). Yosys keeps one ABC process and reads its prompt through a pipe, and the terminal type decides
whether that prompt reaches it, so the Makefile now runs synthesis with ``TERM=xterm``. The test of that
Makefile under ``env -i`` ended in 4.4 minutes with the same netlist.

C5 repeated the whole CI on commit 7bed814 from a clean clone under ``env -i``, with HOME empty, TERM unset
and only PATH and the tool paths set, beside a whole sign-off run at 10 cores. Synthesis ended as usual, and
the run ended ``ci: 6 passed, 0 failed`` in 20 minutes.

C6 repeated the whole CI on commit 12d51d8, the first with the records of release 1.0, from a clean clone
under ``env -i`` with HOME empty and TERM unset, with no other run beside it. It ended
``ci: 6 passed, 0 failed`` in 14 minutes; the mutant runs took 680 s of it, with the same two survivors.

C7 repeated the whole CI on commit 920bf56, the first with the chains stitched in the order of the clock tree
and the tool check, from a clean clone under ``env -i`` with HOME empty and TERM unset, beside the sign-off
run W9 at 8 cores. The tool check passed without ``PYTHON_EXE``, which the CI targets do not need. The
floorplan check passed on chains of 1,198 to 1,226 flops, the scan shift flushed all 16 chains, and the run
ended ``ci: 6 passed, 0 failed`` in 16 minutes, the mutant runs taking 619 s of it.

C8 repeated it on commit 337074b, which adds the 10 ps margin on the global routes and the records, in the
same way with no other run beside it. It ended ``ci: 6 passed, 0 failed`` in 14 minutes.

C9 repeated it on commit d08d761, which adds the route stage's V1 obstructions, R7's views and W10's record,
from a clean clone under ``env -i`` with HOME empty and TERM unset and no other run beside it. It ended
``ci: 6 passed, 0 failed`` in 18 minutes.

C10 repeated it on commit 7a08739, which adds the record-order fix of the RTL, its bench run ``record_order``
and the flow's capacitance and scan-input hold repairs, from a clean clone under ``env -i`` with HOME empty
and TERM unset, beside the release flow REL2 on 8 threads. It ended ``ci: 6 passed, 0 failed`` in 12 minutes,
with the same two survivors of the mutant runs.

C11 repeated it on commit dc920e5, which changes only the interface specification, from a clean clone under
``env -i`` with HOME empty and TERM unset, beside the release flow REL3 on 8 threads. It ended
``ci: 6 passed, 0 failed`` in 9 minutes, with the same two survivors of the mutant runs.

C12 repeated it on commit 64e07e1, which changes only the interface specification and the README, from a
clean clone under ``env -i`` with HOME empty and TERM unset, beside the release flow REL4 on 8 threads. It
ended ``ci: 6 passed, 0 failed`` in 12 minutes, with the same two survivors of the mutant runs.
