# Foresail-FGE

Foresail-FGE is the film-grain analysis and denoising block of a 4K contribution encoder SoC, one per 4Kp60
channel. It takes 10-bit luma and 4:2:0 chroma as 256-column stripes on a 32-bit AXI4-Stream, denoises them in
overlapped 8x8 DCT blocks with four shrink lanes, sends the denoised samples on a 16-bit stream, and fits lag-3
autoregressive covariance terms and an intensity histogram of the residuals of flat regions, which leave with
status and register read-back on a 64-bit records stream. It is hardened flat in ASAP7 at 1.0625 GHz (941 ps)
with nine SRAM macros.

![Routed fge](doc/images/fge_routed.png)

The picture is the routed and filled layout of run R2 (flow of b507dbe, runs/index.rst), drawn by
flow/layout_image.py: each unit in its colour, clock tree cells in black, and the nine macros named. The line
buffers sit on the west edge, the frame totals (FT) on the east edge, the overlap-add macros in the south-east
corner and the region queue in the north-east.

## Status

The design is **not signed off**. The second pass (R2) is routed to zero router violations, filled, streamed
to GDS and judged by a whole `signoff run signoff/fge.toml` in both modes (W2), which ended in SIGNOFF OPEN:
25 checks pass, and IR drop, hold at FF and slew stay open in `signoff/pending`. R2 builds the buffered
H-tree of T10, which meets the clock caps after routing. The first pass (R1, T3 tree) and its run W1 are kept
in the records.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Main clock 941 ps at SS with OCV, uncertainty 28/8 ps | setup met in both modes at every corner (+8.0 ps at SS); hold at FF -5.8 ps on 12 endpoints from `scan_in` ports (not met) | W2 on R2, b507dbe |
| Scan shift at 200 MHz | setup met (+2,756 ps); hold as above | W2 on R2, b507dbe |
| One sample per clock, no stall (sustained run) | 16,384 samples, 0 stalls | W2 |
| About 50,000 cells (locked ceiling 100,000, synthesis at most 1.5 times) | 115,748 cells at `LANES` = 4 after synthesis, 124,694 routed | S4, R2 |
| `LANES` within 4 to 8, nearest the planned size | 4 (122,189 cells at 6) | S2, S3 |
| SLVT at most 32% of cells | 2.55% of 124,694 routed cells | R2 |
| Outline 1.3:1, 54% starting utilization | core 224.316 x 172.53 um (aspect 1.300), die 39,563 um², 54.0% starting, 57.0% routed | P6, R2 |
| Pins: samples west, denoised east, records north | held by the floorplan check | P6 |
| Insertion delay at most 350 ps, skew at most 80 ps at every sink | 208.7 to 264.5 ps, skew 55.7 ps (own clock report on sign-off's SS parasitics) | R2, W2 |
| Port registers near the mean clock arrival, clock slew | within 24.1 ps of the mean; sign-off's clocks check passes | R2, W2 |
| Static IR drop at most 3% per rail, 2 mW per SRAM macro | VDD 3.44%, VSS 3.66%, at the supply terminals of Q3 and Q0 (not met) | W2 |
| Signals on M1 to M7, power on M8 and M9 | routed on M2 to M7, supplies on M9 | W2 |
| Routing, DRC, LVS | no router marker, open or short; DRC (83 of 414 windows, as sign-off draws them) and LVS pass | W2 |
| Slew, capacitance, fanout | 79 scan enable pins of copied clock gates over the slew limit (539 ps against 320 ps); capacitance met | W2 |
| Equivalence, RTL match, gate-level runs, structure | pass; gate-level runs from three random starts and from all ones | W2 |
| Power on the sustained workload | 81.9 mW at TT (the SRAM figures are estimates) | W2 |
| Coverage 90% of lines and branches | 99.1% of lines, 97.6% of branches | W2 |
| Mutants 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20, 2 survivors listed | W2 |
| No control output unknown after reset | four-state check passes on the synthesized netlist | C3 |

The runs are listed in [runs/index.rst](runs/index.rst), each with its commit, and `runs/signoff.csv` holds
the figures of W2. Every miss stands in `signoff/pending` with its figure and cause.

## Known limits

- The cell count is more than twice the plan's at every lane count (section Figures from the first synthesis
  of the design specification). Four lanes come nearest the plan, which lowers the fitting rate to one region
  per 10,660 clocks, about 1,200 regions per flat 4Kp60 frame.
- Regions come only from luma planes, and the eight queue slots carry the fitter only a short way into the
  chroma planes, which bounds the fitted regions of a flat frame (design review, finding R4).
- The SRAM timing and power views of the kit are typical only, so every figure that rests on a macro is an
  estimate, and sign-off derates the macros by 10%.
- `smp_tready` comes from a register, so while the source holds back the last beat of a plane it is low in
  every other clock, and the last beat can wait one clock. `rec_tready` likewise allows a record beat only in
  every other clock.
- Two mutants survive: the 24-bit bin count's saturation, which needs 16.7 million updates (the formal check
  in `tests/formal` covers it, and a bench run would take about 760 s), and the top bit of the fitter's update
  counter decrement, which no input sets at four lanes (design review, finding M1).
- The scan chains are stitched by location before the clock tree exists, so most links join flops on
  different leaves, and about 3,600 hold buffers sit on scan links (runs/clock_tree.rst).
- Icarus cannot read the RTL, so the four-state check runs on the synthesized netlist only.
- The reference model predicts queue admission and record timing with a clock estimate. Cases keep 512
  clocks of margin around each race, and record fields that still depend on timing are masked in the
  workload case.

## Using the repository

You need the tools that the chip machine provides: `signoff` (the sign-off command, which is the project's
sign-off), Yosys 0.69 with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, Python 3
with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow`). `build/` holds
every generated file and is never committed.

| Command | What it does |
|---|---|
| `make ci` | The test command, as CI runs it: sign-off of the function checks, the flow through global placement, `signoff run --early` and the floorplan check |
| `make signoff` | The whole flow from a clean checkout to the routed GDS (`build/fge/final.gds`), then `signoff run signoff/fge.toml` |
| `make final` | The flow alone: synthesis, floorplan, scan, placement, clock tree, post-tree repair, global and detailed route, fill, final database and GDS |
| `make views`, `make check-views`, `make update-views` | The hand-off views of the final layout, their read-back against the GDS and flat timing, and their copy into `views/` |
| `make clock-report`, `make utilization`, `make checks` | The project's own checks: insertion and skew by sink group, utilization, four-state reset check, scan shift, SLVT share |
| `make bench` | `signoff run --only lock,design,bench` |
| `make cases` | Regenerates `tests/cases/` from the reference model |

The flow keeps a database after each stage in `build/fge` and reruns a stage only when the content of its
inputs changes. On 8 threads (12 for detailed routing) the flow takes about 4 hours to GDS, of which
detailed routing takes 1.6 hours, and a whole sign-off run about an hour more.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `fge.sv` is the top |
| `sim/` | Simulation models of the macros and the clock-gate cell |
| `tb/` | The self-checking testbench and its pending list |
| `model/` | The bit-exact reference model and the case generator |
| `tests/cases/` | Stimulus and expected streams written by the model |
| `tests/formal/` | Property check of the histogram's saturation |
| `flow/` | Constraints by mode and one Tcl script per flow stage |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | The table of runs and a record of each run that decided something |
