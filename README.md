# Foresail-FGE

Foresail-FGE is the film-grain analysis and denoising block of a 4K contribution encoder SoC, one per 4Kp60
channel. It takes 10-bit luma and 4:2:0 chroma as 256-column stripes on a 32-bit AXI4-Stream, denoises them in
overlapped 8x8 DCT blocks with four shrink lanes, sends the denoised samples on a 16-bit stream, and fits lag-3
autoregressive covariance terms and an intensity histogram of the residuals of flat regions, which leave with
status and register read-back on a 64-bit records stream. It is hardened flat in ASAP7 at 1.0625 GHz (941 ps)
with nine SRAM macros.

![Routed fge](doc/images/fge_routed.png)

The picture is the routed and filled layout of run R4 (flow of 83463ee, runs/index.rst), drawn by
flow/layout_image.py: each unit in its colour, clock tree cells in black, and the nine macros named. The line
buffers sit on the west edge, the frame totals (FT) on the east edge, the overlap-add macros in the south-east
corner and the region queue in the north-east.

## Status

The design is **not signed off**. The fourth pass (R4, flow of 83463ee) is routed to zero router violations,
filled, streamed to GDS and judged by a whole `signoff run signoff/fge.toml` in both modes (W4), which ended
in SIGNOFF FAIL with 28 checks passed and one failed: slew, on 8 pins at SS (worst 328.4 ps against 320 ps)
on two nets, which stands in `signoff/pending`. Setup, hold, IR drop, DRC, LVS and every other check pass.
The flavour-swap ECO stage (`make eco`, `flow/eco.tcl`) works on the routed database without routing again
and is the next step for the slew misses (runs/eco.rst).

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Main clock 941 ps at SS with OCV, uncertainty 28/8 ps | setup +5.6 ps at SS, hold +2.8 ps at FF, met in both modes at every corner | W4 on R4, 83463ee |
| Scan shift at 200 MHz | setup met; hold +2.8 ps at FF | W4 on R4, 83463ee |
| One sample per clock, no stall (sustained run) | 16,384 samples, 0 stalls | W4 |
| About 50,000 cells (locked ceiling 100,000, synthesis at most 1.5 times) | 115,748 cells at `LANES` = 4 after synthesis, 128,841 routed | S4, R4 |
| `LANES` within 4 to 8, nearest the planned size | 4 (122,189 cells at 6) | S2, S3 |
| SLVT at most 32% of cells | 2.48% of 128,841 routed cells | R4 |
| Outline 1.3:1, 54% starting utilization | core 224.316 x 172.53 um (aspect 1.300), die 39,563 um², 54.0% starting, 57.8% routed | P6, R4 |
| Pins: samples west, denoised east, records north | held by the floorplan check | P6 |
| Insertion delay at most 350 ps, skew at most 80 ps at every sink | 211.3 to 254.2 ps, skew 42.9 ps (own clock report on sign-off's SS parasitics) | R4, W4 |
| Port registers near the mean clock arrival, clock slew | within 10.8 ps of the mean; clock pin slew at most 51.7 ps; sign-off's clocks check passes | R4, W4 |
| Static IR drop at most 3% per rail, 2 mW per SRAM macro | VDD 1.18%, VSS 1.51% (met) | W4 |
| Signals on M1 to M7, power on M8 and M9 | routed on M2 to M7, supplies on M9 | W4 |
| Routing, DRC, LVS | no router marker, open or short; DRC (83 of 414 windows, as sign-off draws them) and LVS pass | W4 |
| Slew, capacitance, fanout | 8 pins over the slew limit at SS, worst 328.4 ps against 320 ps, on a scan-enable branch and one flop's output net (not met); capacitance met | W4 |
| Equivalence, RTL match, gate-level runs, structure | pass | W4 |
| Power on the sustained workload | 82.1 mW at TT (the SRAM figures are estimates) | W4 |
| Coverage 90% of lines and branches | pass | W4 |
| Mutants 26 of 30 and 14 of 20 | pass, 2 survivors listed | W4 |
| No control output unknown after reset | four-state check passes on the synthesized netlist | R4 (`make final-checks`) |

The runs are listed in [runs/index.rst](runs/index.rst), each with its commit, and `runs/signoff.csv` holds
the figures of W4. Every miss stands in `signoff/pending` with its figure and cause.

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
- The detailed router of this OpenROAD routes every net again when cells are added after routing, so the
  ECO stage only swaps threshold flavours (runs/eco.rst).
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
| `make final` | The flow alone: synthesis, floorplan, scan, placement, clock tree, post-tree repair, global and detailed route, fill, flavour-swap ECO, final database and GDS |
| `make eco` | The flavour-swap ECO on the filled database (`build/fge/11_eco.odb`), from which `make final` writes the final database |
| `make views`, `make check-views`, `make update-views` | The hand-off views of the final layout, their read-back against the GDS and flat timing, and their copy into `views/` |
| `make clock-report`, `make utilization`, `make checks` | The project's own checks: insertion and skew by sink group, utilization, four-state reset check, scan shift, SLVT share |
| `make bench` | `signoff run --only lock,design,bench` |
| `make cases` | Regenerates `tests/cases/` from the reference model |

The flow keeps a database after each stage in `build/fge` and reruns a stage only when the content of its
inputs changes. On 8 threads (12 for detailed routing) the flow took 2.8 hours from the floorplan to GDS in
R4, of which global routing with its repair took 77 minutes and detailed routing 55, and a whole sign-off
run 49 minutes more (W4).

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
