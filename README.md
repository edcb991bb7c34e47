# Foresail-FGE

Foresail-FGE is the film-grain analysis and denoising block of a 4K contribution encoder SoC, one per 4Kp60
channel. It takes 10-bit luma and 4:2:0 chroma as 256-column stripes on a 32-bit AXI4-Stream, denoises them in
overlapped 8x8 DCT blocks with four shrink lanes, sends the denoised samples on a 16-bit stream, and fits lag-3
autoregressive covariance terms and an intensity histogram of the residuals of flat regions, which leave with
status and register read-back on a 64-bit records stream. It is hardened flat in ASAP7 at 1.0625 GHz (941 ps)
with nine SRAM macros.

![Routed fge](doc/images/fge_routed.png)

The picture is the routed and filled layout of run REL1 (release 1.0, flow of 96391b6, runs/index.rst; the
same picture as R5's), drawn by flow/layout_image.py: each unit in its colour, clock tree cells in black,
and the nine macros named. The line buffers sit on the west edge, the frame totals (FT) on the east edge, the
overlap-add macros in the south-east corner and the region queue in the north-east.

## Status

The design is **signed off at its targets, and release 1.0 is made**. Tag `v1.0` is on 96391b6, the commit
that the release run built; its records follow in later commits, which change only the README, runs/, the
integration notes and a Makefile comment. The release run REL1 is the whole flow of 96391b6 from a clean
clone (`make final`, then the views), and its sign-off W7, `signoff run signoff/fge.toml --release`, ended in
**SIGNOFF PASS**: 30 checks passed, among them the record of runs/signoff.csv; frozen, antenna, levels and
faults had nothing to judge. Nothing stands in `signoff/pending`. REL1 reproduced the fifth pass R5 exactly
(the same final DEF, picture and views), and W7's figures equal those of W6, the earlier whole sign-off of R5
(runs/release.rst). The figures below are W7's.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Main clock 941 ps at SS with OCV, uncertainty 28/8 ps | setup +7.2 ps at SS, hold +3.7 ps at FF (+23.0 ps at SS), met in both modes at every corner | W7 on REL1, 96391b6 |
| Scan shift at 200 MHz | setup +2,753 ps at SS; hold +3.7 ps at FF | W7 on REL1, 96391b6 |
| One sample per clock, no stall (sustained run) | 16,384 samples, 0 stalls | W7 |
| About 50,000 cells (locked ceiling 100,000, synthesis at most 1.5 times) | 115,748 cells at `LANES` = 4 after synthesis, 128,924 routed | S4, REL1 |
| `LANES` within 4 to 8, nearest the planned size | 4 (122,189 cells at 6) | S2, S3 |
| SLVT at most 32% of cells | 2.48% of 128,924 routed cells | REL1 (`make final-checks`) |
| Outline 1.3:1, 54% starting utilization | core 224.316 x 172.53 um (aspect 1.300), die 39,563 um², 54.0% starting, 57.8% routed | P6, REL1 |
| Pins: samples west, denoised east, records north | held by the floorplan check | P6 |
| Insertion delay at most 350 ps, skew at most 80 ps at every sink | 208.6 to 254.6 ps, skew 46.0 ps (own clock report on W7's SS parasitics) | REL1, W7 |
| Port registers near the mean clock arrival, clock slew | within 11.2 ps of the mean (own report); clock pin slew at most 52.6 ps at SS; sign-off's clocks check passes | REL1, W7 |
| Static IR drop at most 3% per rail, 2 mW per SRAM macro | VDD 1.18%, VSS 1.51% (met) | W7 |
| Signals on M1 to M7, power on M8 and M9 | routed on M2 to M7, supplies on M9 | W7 |
| Routing, DRC, LVS | no router marker, open or short; DRC (83 of 414 windows, as sign-off draws them) and LVS pass | W7 |
| Slew, capacitance, fanout | worst slew 289.2 ps at SS and 282.1 ps at FF against 320 ps; capacitance 20.5 fF against 23.04 fF (met) | W7 |
| Equivalence, RTL match, gate-level runs, structure | pass | W7 |
| Power on the sustained workload | 82.2 mW at TT (the SRAM figures are estimates) | W7 |
| Coverage 90% of lines and branches | pass | W7 |
| Mutants 26 of 30 and 14 of 20 | pass, 2 survivors listed | W7 |
| No control output unknown after reset | four-state check passes on the synthesized netlist | REL1 (`make final-checks`) |

The runs are listed in [runs/index.rst](runs/index.rst), each with its commit. `runs/signoff.csv` holds the
figures of W6 (`--record`), which W7 compared with its own and found equal; runs/fifth_pass.rst holds the
record of R5 and W6, and runs/release.rst that of REL1 and W7.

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
  ECO stage only swaps threshold flavours (runs/eco.rst); in R5 and REL1 it found nothing to swap.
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
inputs changes. On 8 threads (12 for detailed routing) the whole flow took 4.1 hours from synthesis to the
views in REL1, of which global routing with its repair took 110 minutes and detailed routing 63, and the
release sign-off 63 minutes more (W7, on 12 cores). A release is `make signoff SIGNOFF_FLAGS=--release`
from a clean clone; signoff refuses `--release` together with `--record`, so the record is written in a run of
its own (`signoff run signoff/fge.toml --record`).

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
