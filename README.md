# Foresail-FGE

Foresail-FGE is the film-grain analysis and denoising block of a 4K contribution encoder SoC, one per 4Kp60
channel. It takes 10-bit luma and 4:2:0 chroma as 256-column stripes on a 32-bit AXI4-Stream, denoises them in
overlapped 8x8 DCT blocks with four shrink lanes, sends the denoised samples on a 16-bit stream, and fits lag-3
autoregressive covariance terms and an intensity histogram of the residuals of flat regions, which leave with
status and register read-back on a 64-bit records stream. It is hardened flat in ASAP7 at 1.0625 GHz (941 ps)
with nine SRAM macros.

![Routed fge](doc/images/fge_routed.png)

The picture is the routed and filled layout of run REL2 (release 1.2, runs/index.rst), drawn by
flow/layout_image.py: each unit in its colour, clock tree cells in black, and the nine macros named. The line
buffers sit on the west edge, the frame totals (FT) on the east edge, the overlap-add macros in the south-east
corner and the region queue in the north-east.

## Status

Release 1.4 is **signed off at its targets**. It is commit 64e07e1, whose sign-off W14, `signoff run
signoff/fge.toml --release` in a clean clone of that commit on release 1.2's layout, ended in **SIGNOFF
PASS** with 30 checks (runs/release_1_4.rst). Releases 1.3 and 1.4 change only the interface specification,
so their layout and views are release 1.2's, and W12's and W14's figures equal W11's. REL4, the rebuild of
the flow from a clean clone of 64e07e1, did not repeat that layout: it has the same cells in the same places
but other wires, and its sign-off W13 passed every check except the comparison of rebuilt views (section
Known limits). Release 1.2 carries the record-order fix and the work of release 1.1, which was never
released. Releases 1.0 and 1.2 stay buildable from their commits; the flow on main is 1.2's.

| Release | Commit | Release run | Verdict |
|---|---|---|---|
| 1.0 | 96391b6 | REL1 (flow), W7 (`--release`) | SIGNOFF PASS, 30 checks |
| 1.1 | not released | build R7 and record run W10; no release run | W10: SIGNOFF PASS, 28 checks (record run) |
| 1.2 | 60a7ec3 | REL2 (flow), W11 (`--release`) | SIGNOFF PASS, 30 checks |
| 1.3 | dc920e5 | REL3 (flow), W12 (`--release`) | SIGNOFF PASS, 30 checks |
| 1.4 | 64e07e1 | W14 (`--release` on release 1.2's layout); REL4 (flow) and W13 (`--release` on REL4) | W14: SIGNOFF PASS, 30 checks; W13: SIGNOFF FAIL on rebuilt views only |

The 1.0 column holds release 1.0's figures, from W7 and REL1 on 96391b6, and the 1.2 column those of
release 1.2, from W11 and REL2. They are also those of releases 1.3 and 1.4, whose sign-offs W12 and W14
gave the same figures on the same layout.

| Target (specification) | 1.0: measured | Run | 1.2: measured | Run |
|---|---|---|---|---|
| Main clock 941 ps at SS with OCV, uncertainty 28/8 ps | setup +7.2 ps at SS, hold +3.7 ps at FF (+23.0 ps at SS), met in both modes at every corner | W7 | setup +9.0 ps at SS, hold +3.9 ps at FF (+26.7 ps at SS), met in both modes at every corner | W11 |
| Scan shift at 200 MHz | setup +2,753 ps at SS; hold +3.7 ps at FF | W7 | setup +2,723 ps at SS; hold +3.9 ps at FF | W11 |
| One sample per clock, no stall (sustained run) | 16,384 samples, 0 stalls | W7 | 16,384 samples, 0 stalls | W11 |
| About 50,000 cells (locked ceiling 100,000, synthesis at most 1.5 times) | 115,748 cells at `LANES` = 4 after synthesis, 128,924 routed | S4, REL1 | 116,194 after synthesis (stage count), 122,521 routed | REL2, W11 |
| `LANES` within 4 to 8, nearest the planned size | 4 (122,189 cells at 6) | S2, S3 | 4 | |
| SLVT at most 32% of cells | 2.48% of 128,924 routed cells | REL1 | 2.69% of 122,521 routed cells | REL2 |
| Outline 1.3:1, 54% starting utilization | core 224.316 x 172.53 um (aspect 1.300), die 39,563 um², 54.0% starting, 57.8% routed | P6, REL1 | the same outline, 54.1% starting, 56.6% routed | REL2 |
| Pins: samples west, denoised east, records north | held by the floorplan check | P6 | unchanged pins | C10, REL2 |
| Insertion delay at most 350 ps, skew at most 80 ps at every sink | 208.6 to 254.6 ps, skew 46.0 ps (own clock report on W7's SS parasitics) | REL1, W7 | 208.6 to 254.2 ps, skew 45.6 ps (own clock report on W11's SS parasitics) | REL2, W11 |
| Port registers near the mean clock arrival, clock slew | within 11.2 ps of the mean (own report); clock pin slew at most 52.6 ps at SS; sign-off's clocks check passes | REL1, W7 | within 19.3 ps of the mean at SS (sign-off, cap 47.05 ps); clock pin slew 42.4 ps at TT | W11 |
| Static IR drop at most 3% per rail, 2 mW per SRAM macro | VDD 1.18%, VSS 1.51% (met) | W7 | VDD 1.14%, VSS 1.50% | W11 |
| Signals on M1 to M7, power on M8 and M9 | routed on M2 to M7, supplies on M9 | W7 | the same | W11 |
| Routing, DRC, LVS | no router marker, open or short; DRC (83 of 414 windows, as sign-off draws them) and LVS pass | W7 | no router marker, open or short; DRC (83 of 414 windows) and LVS pass | W11 |
| Slew, capacitance, fanout | worst slew 289.2 ps at SS and 282.1 ps at FF against 320 ps; capacitance 20.5 fF against 23.04 fF (met) | W7 | worst slew 309.7 ps at SS and 285.4 ps at FF; capacitance 19.24 fF | W11 |
| Equivalence, RTL match, gate-level runs, structure | pass | W7 | pass | W11 |
| Power on the sustained workload | 82.2 mW at TT (the SRAM figures are estimates) | W7 | 81.83 mW at TT | W11 |
| Coverage 90% of lines and branches | pass | W7 | pass | W11 |
| Mutants 26 of 30 and 14 of 20 | pass, 2 survivors listed | W7 | pass, the same 2 survivors | W11 |
| No control output unknown after reset | four-state check passes on the synthesized netlist | REL1 | passes | REL2 |

The runs are listed in [runs/index.rst](runs/index.rst), each with its commit. `runs/signoff.csv` holds the
figures of W10 (`--record`, on R7), which the record checks of W11, W12, W13 and W14 found within their 2%;
runs/release.rst holds the record of REL1 and W7, runs/release_1_1.rst that of R7 and W10,
runs/release_1_2.rst that of R8, R9, REL2 and W11, runs/release_1_3.rst that of PB1, REL3 and W12, and
runs/release_1_4.rst that of PB2, REL4, W13 and W14.

## Release 1.4

Release 1.4 corrects the interface specification where a stream error's offending beat comes in place of a
plane's last beat (sections Flow control and When records are sent), and on when the all-zero totals of a
frame that ends soon after a reset are ready (section When records are sent), as the probe PB2 measured them
at the ports of the RTL (runs/release_1_4.rst). The RTL, the testbench and the flow are unchanged.

## Release 1.3

Release 1.3 corrects three record timings in the interface specification, sections Order and When records
are sent, as the probe PB1 measured them at the ports of the RTL (runs/release_1_3.rst). The RTL, the
testbench and the flow are unchanged.

## Release 1.2

Release 1.2 mends one fault of the RTL and keeps every target. With the records port idle at a frame end,
the frame's HISTOGRAM, or the all-zero TOTALS of a frame with no fitted region, left before the frame's
STATUS, against the fixed priority of the interface specification (section Order). The records sequencer
now chooses nothing below READBACK until the frame end's status snapshot is queued (design review, finding
F1), and every bench run checks that a frame's STATUS precedes its HISTOGRAM and TOTALS; the run
`record_order` sends frames with the records port idle. The interface specification also gained the rules
on when a record's place is free again, when each record becomes ready and what becomes of the beat after a
stream error's offending beat (sections Order, When records are sent and Flow control).

The block was laid out again by the flow of release 1.1's work. The first build, R8, missed setup by 1.8 ps
on a 117 um net from a shrink lane's gain logic to its gain flops, which also exceeded its capacitance limit
(24.9 fF against 23.04 fF), and R9 missed hold by 0.8 ps on three scan inputs. The global-route stage now
repairs capacitance with the same 20% margin as slew and the scan inputs' hold with 8 ps more, and the ECO
stage swaps the cells of a path short of setup to a faster flavour (runs/release_1_2.rst).

| Figure | 1.1 (R7, W10) | 1.2 (REL2, W11) |
|---|---|---|
| Setup at SS, hold at FF | +2.2 ps, +1.2 ps | +9.0 ps, +3.9 ps |
| Hold buffers after the tree, on scan links | 997, 109 | 1,235, 95 |
| Hold buffers on the global routes, on scan links | 461, 90 | 513, 96 |
| Hold buffers in all, on scan links (targets at most 4,298 and 724) | 1,458, 199 | 1,748, 191 |
| Routed cells, cell area, wire length | 121,786, 17,237 um², 747,689 um | 122,521, 17,294 um², 749,240 um |
| Power at TT on the sustained workload | 81.987 mW | 81.833 mW |

The new RTL gave a different synthesis and placement, so the layouts of 1.1 and 1.2 differ throughout; the
hold buffers rose by 290 but stay well under the targets of 1.1's work.

## Release 1.1

Release 1.1 took out the hold buffers that the scan chains of 1.0 needed, with their area and power. Its
build R7 and record run W10 passed sign-off, but the record-order fault called for a new layout before its
release run was made, so 1.1 was never released and 1.2 carries its work. The global placement stage plans
the clock tree and stitches the chains in its order (runs/tree_order_scan.rst), the hold margins come from the
drift that the baseline run BL1 measured on the 1.0 layout (8 ps after the tree, 10 ps on the global routes;
runs/baseline.rst), and the detailed route keeps its V1 cuts 23 nm from the cuts inside the cells, which the
deck asks and the router's technology file does not (runs/release_1_1.rst).

| Figure | 1.0 (REL1, BL1) | 1.1 (R7, W10) |
|---|---|---|
| Scan links that part above a leaf buffer | 13,557 | 2,188 |
| Scan links under 5 ps of hold after the tree | 3,327 | 47 |
| Hold buffers after the tree, on scan links | 4,236, 3,550 | 997, 109 |
| Hold buffers on the global routes, on scan links | 4,361, 3,692 | 461, 90 |
| Hold buffers in all, on scan links (targets at most 4,298 and 724) | 8,597, 7,242 | 1,458, 199 |
| Global-route stage (with its repair), 8 threads | 109.9 min in REL1 (86.5 in BL1's rebuild) | 33.5 min |
| Routed cells, cell area, wire length | 128,924, 17,757 um², 732,310 um | 121,786, 17,237 um², 747,689 um |
| Power at TT on the sustained workload (hold buffers) | 82.153 mW (0.108 mW) | 81.987 mW (0.028 mW) |

The link figures are those of R7's tree stage. The cells fell by 7,138 and the cell area by 520
um² (2.9%), but the wire length rose by 15,379 um (2.1%): links that follow the tree are longer than those of
the location strips, and the chains in the northern tiles reach their pins on the south edge over up to 170
um. The power fell by only 0.166 mW, because the macros draw three quarters of it and the hold buffers drew
0.108 mW in 1.0. Setup at SS (+2.2 ps) and hold at FF (+1.2 ps) are closer to zero than in 1.0 (+7.2 and
+3.7 ps), and the worst slew at FF is 3.6 ps under its cap, against 37.9 ps in 1.0.

Run R6, the flow of 78c398c on 6 threads, gave the same layout up to the global-route repair and failed
sign-off (W9) on one DRC marker, V1.S.2, a router cut 20.6 nm from a cut inside a clock gate; commit e8484cc
fixed its cause in the route stage, and R7 has no such pair anywhere on the die (`scripts/probes/v1_pairs.py`).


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
  ECO stage only swaps threshold flavours (runs/eco.rst); in REL1 and REL2 it found nothing to swap, in R7 one
  buffer for slew. A miss that a swap cannot mend, such as R8's capacitance, needs a new route from the
  global routes.
- In release 1.0 the scan chains are stitched by location before the clock tree exists, so most links join
  flops on different leaves, and 7,242 hold buffers sit on scan links (runs/baseline.rst). Since release
  1.1's work they are stitched in the order of the tree.
- Sign-off's DRC runs its deck on 83 of the die's 414 windows, drawn by its seed, so a fault outside them
  goes unseen (R6's V1.S.2 marker lay inside one). For the V1 corner rule alone, `scripts/probes/v1_pairs.py`
  reads the whole GDS: REL2 has no router cut within 23 nm of a cell cut.
- The margins of 1.2 are small: setup +9.0 ps at SS, hold +3.9 ps at FF, and the worst slew 10.3 ps under
  its cap at SS (W11). The shrink lanes' gain paths cross about 117 um of the die, and the scan inputs'
  hold falls by 10 ps or more from the global routes to the extraction, which the flow now repairs for.
- The flow does not always repeat its layout from the same inputs. The outcome of the placement's mirroring
  step depends on the circumstances of the process, its environment among them (runs RP1 and R10), and REL4, a
  rebuild of 64e07e1 made some hours after REL2 and REL3, got the same cells in the same places with other
  wires: setup +4.8 ps at SS against +9.0 ps, and models up to 3.6 ps from the committed views, so sign-off's
  check of rebuilt views failed on it (W13). A second rebuild made hours later, R10 under `env -i`, gave
  REL4's layout byte for byte. The cause is not found; a flow without `optimize_mirroring`, or an OpenROAD
  whose mirroring is deterministic, is the likely way out, and neither was tried.
- Icarus cannot read the RTL, so the four-state check runs on the synthesized netlist only.
- The reference model predicts queue admission and record timing with a clock estimate. Cases keep 512
  clocks of margin around each race, and record fields that still depend on timing are masked in the
  workload case.

## Using the repository

You need the tools that the chip machine provides: `signoff` (the sign-off command, which is the project's
sign-off), Yosys 0.69 with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, Python 3
with NumPy, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow`), and in
`$PYTHON_EXE` a Python with the KLayout module (`/opt/eda/bin/python3` on the chip machine), which the GDS
step and the views check run. `make tools` checks all of these, and every make run that starts the flow runs
that check first, so a missing tool or variable stops it within seconds. `build/` holds every generated file
and is never committed.

| Command | What it does |
|---|---|
| `make ci` | The test command, as CI runs it: sign-off of the function checks, the flow through global placement, `signoff run --early` and the floorplan check |
| `make signoff` | The whole flow from a clean checkout to the routed GDS (`build/fge/final.gds`), then `signoff run signoff/fge.toml` |
| `make final` | The flow alone: synthesis, floorplan, scan, placement, clock tree, post-tree repair, global and detailed route, fill, flavour-swap ECO, final database and GDS |
| `make eco` | The flavour-swap ECO on the filled database (`build/fge/11_eco.odb`), from which `make final` writes the final database |
| `make views`, `make check-views`, `make update-views VIEWS_RUN=name` | The hand-off views of the final layout, their read-back against the GDS and flat timing, and their copy into `views/` under the name of the run that built them |
| `make clock-report`, `make utilization`, `make checks` | The project's own checks: insertion and skew by sink group, utilization, four-state reset check, scan shift, SLVT share |
| `make bench` | `signoff run --only lock,design,bench` |
| `make cases` | Regenerates `tests/cases/` from the reference model |

The flow keeps a database after each stage in `build/fge` and reruns a stage only when the content of its
inputs changes. On 8 threads (12 for detailed routing) the whole flow took about 2 hours from synthesis to the
views in REL2, of which global routing with its repair took 29 minutes and detailed routing 40, and the
release sign-off 31 minutes more (W11, on 14 cores); REL3 took 94 minutes and W12 30, REL4 93 and W14 33. A
release is `make signoff SIGNOFF_FLAGS=--release` from a clean clone (but see section Known limits on
rebuilds); signoff refuses `--release` together with `--record`, so the record is written in a run of its own
(`signoff run signoff/fge.toml --record`).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `fge.sv` is the top |
| `sim/` | Simulation models of the macros and the clock-gate cell |
| `tb/` | The self-checking testbench |
| `model/` | The bit-exact reference model and the case generator |
| `tests/cases/` | Stimulus and expected streams written by the model |
| `tests/formal/` | Property check of the histogram's saturation |
| `flow/` | Constraints by mode and one Tcl script per flow stage |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and locked limits |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | The table of runs and a record of each run that decided something |
