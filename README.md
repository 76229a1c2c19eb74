# Bellbird-DWC

Bellbird-DWC is the large-kernel depthwise convolution engine of the phone
NPU, hardened as one flat ASAP7 macro for 1.0 GHz at SS (0.63 V, 100 C). It
convolves one group of four channels over a strip 64 columns wide with square
kernels of odd size 7 to 31, INT8 activations and weights, 32-bit sums and an
INT8 requantizer. Eight 256x32 SRAMs hold 32 input rows, and one 256x256 SRAM
holds two kernel groups. The block is built at H = 2 output columns per pass.

![Routed layout](runs/bellbird_dwc_routed.png)

The picture is the routed design of run 7 (`runs/route_run7.rst`), built
from commit c667afd, without the supply grid. The kernel store is on the west
edge and the eight line banks stand on the south edge.

## Status

The block is signed off. In a fresh clone of commit 861f18c with an empty
build folder, one `make signoff` rebuilt it from the RTL to the GDS in
154 minutes and gave SIGNOFF PASS with every check in both modes at every
corner, and all 22 of its own steps passed, each own check after failing on
its bad case (Sign-off from a fresh clone, `runs/signoff_run2.rst`). The
rebuilt design equals run 7, and its views equal those in `views/`. Later
commits change only documents, records and CI steps that run no flow stage.
Every arc of the Liberty models at SS, TT and FF agrees with the
block's own timing within 3.94 ps, against the specification's 5 ps (Timing
views of run 7, `runs/views_run7.rst`). `signoff/pending` is empty.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Row cycles at K = 7, H = 2 | at most 420 | 384 | bench `test=workload` on the RTL |
| Row cycles at K = 31, H = 2 (first row after K = 7 included) | at most 4,400 | 4,225 | bench `test=workload` on the RTL |
| Setup slack at SS, extracted, 5% OCV, 30 ps uncertainty | 0 or more | +13.9 ps (`func`) | run 7, sign-off |
| Hold slack at FF, extracted | 0 or more | +3.6 ps | run 7, sign-off |
| Setup WNS at SS after placement | about -50 ps or better | -10.4 ps (TNS -111.6 ps) | run 7 |
| Insertion delay of `clk`, SS / TT / FF | at most 350 ps | 293.5 ps / 233.2 ps / 204.0 ps | run 7, `make check-clock-WC`, `check-clock-TC`, `check-clock-BC` |
| Skew of `clk`, SS / TT / FF | at most 80 ps | 73.8 ps / 64.5 ps / 61.1 ps | run 7, same |
| SLVT share of standard cells | at most 32% | 2.0% | run 7, same |
| Starting utilization | 54% | 54.01% | run 7, `make check-floorplan` |
| Outline aspect (width / height) | about 1.3 | 195.050 x 150.685 um, 1.294 | run 7 |
| Cells | about 50,000 (ceiling 100,000) | 73,098 synthesized, 79,489 placed after repair (no taps, fill or macros) | run 7 |
| Bank read to accumulator | at most 8 cycles | 6 in every lane | `make check-depth` |
| Static IR drop at TT with the workload's activity (estimate) | at most 3% | 0.52% VDD, 0.66% VSS | run 7, sign-off |
| Power at TT, workload (estimate) | | 79.3 mW, 47.5 mW of it in the SRAMs | run 7, sign-off |
| Result pins on the tracks of their activation pins | every pin | 34 of 34 | run 7, `make check-routed` |
| Liberty arcs against the block's own timing, SS / TT / FF | within 5 ps | 3.94 ps / 3.54 ps / 3.60 ps worst | run 7, `make check-liberty-WC`, `-TC`, `-BC` |
| DRC and routing | no marker beyond a stock block's | 0 violations | run 7, sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 95% | fresh clone, sign-off |
| Line and branch coverage | 90% | 100%, 99.4% | run 7, sign-off |

Figures that include the SRAMs rest on their typical-only views and are
estimates.

## RTL freeze

The RTL is frozen at the netlist of placement run 6, which run 7 also
uses. At 54% starting utilization it gave a die of 195.050 um x 150.685 um
(29,391 um2), which is now a sign-off goal. A later RTL change needs a reason from a report, a
review finding or a failing test.

## Using the repository

The tools the project needs are the installed `signoff` command (the sign-off
checks), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator,
Icarus Verilog, SymbiYosys with z3 and Yices, and Python 3 with NumPy. `build/` holds every result and can be
a link to a cache folder. On eight threads, `make signoff` from a fresh
clone takes about two and a half hours, an hour of it in detailed routing,
which needs about 27 GB of memory.

| Command | What it does |
|---|---|
| `scripts/ci.sh` | The test command: runs everything that CI runs and ends with a count of passed and failed steps |
| `make flow` | Synthesis, floorplan and placement, with the flow checks and reports |
| `make final` | The clock tree, routing, the final database and the GDS, after `make place` |
| `make signoff` | Rebuilds everything to GDS, writes the hand-off views, runs `signoff run signoff/bellbird_dwc.toml` and every own check with its failing case, and fails when any own check fails |
| `make handoff` | Writes GDS, LEF, the Liberty models (a max and a min file at each of SS, TT and FF), netlist, SPEF, both mode SDCs and the scan chain order into `build/flow/handoff`, after `make final` |
| `make signoff-scripts` | The own checks alone, on the results that exist |
| `signoff run signoff/bellbird_dwc.toml --only lock,design,bench` | The testbench on the RTL |
| `python3 model/gen_cases.py` | Regenerates the test cases in `tests/cases/` |

## Known weaknesses

- Three of the 30 mutants drawn from the RTL survive the bench (8, 27 and
  93), and the command counts all three as survivors. `scripts/prove_mutants.sh`,
  which CI runs, proves two of them harmless by k-induction, and each proof
  fails on a mutation that does change the outputs. Mutant 93 adds a wait on
  a condition that cannot turn false within a row. Its proof compares every
  output of the sequencer alone with z3, from a common value in each
  register that reset leaves alone. Mutant 27 reloads the requantizer's
  descriptor select on every cycle with the value that the design loads in
  the only cycles where it is read. Its proof compares the requantizer's
  results while `out_valid` is high, with the MAC array's sums free, and
  only Yices decided it (z3 and ABC's pdr did not finish). Mutant 8 writes
  channel 3's half-1 shift early, into a half that no frame reads until the
  whole descriptor has been written again. It was traced by hand in the
  mutated netlist and has no proof. The design and the mutant draw are left
  as they are.
- The SRAM views are typical only, so every timing, power and drop figure
  that includes the SRAMs is an estimate.
- In the final netlist, 11 of the 16 scan chains end on data flops that no
  reset clears, so `scan_out` is unknown after reset. The interface gives
  `scan_out` no meaning outside scan, and the netlist reset simulation judges
  only the handshake outputs.
- Hold at FF closes with only 3.6 ps to spare, and the skew of `clk` at SS
  is 73.8 ps against the specification's 80 ps.
- The Liberty models' setup and hold arcs are single values taken with
  sharp edges at the inputs, and the Liberty check compares at sharp edges
  only. Their output tables end at 69.12 fF.
- Each scan chain ends on a buffer near its last flip-flop, so a few
  `scan_out` pins see a long wire. `scan_out[14]` has 22.9 fF of its own
  wire, and in the SS model its rising slew is 307.6 ps at 5.76 fF and
  383.6 ps at 11.52 fF. At the specification's port load of 10 fF that is
  about 364 ps, over the kit's 320 ps limit for the pin that receives it.
  No other output exceeds 274 ps there. Sign-off's electrical check, which
  judges the block's own cell pins, passed. A buffer near the pin, placed by
  an ECO on the routed database, would cure it, and has not been made.

## Documents

- `doc/interface.rst`: ports, protocols, register map, resets and the exact arithmetic.
- `doc/plan.rst`: the specification with its floorplan, clocking and budgets.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: notes for the NPU integrator.
- `runs/`: the run table and a record of each run that decided something.
- `views/`: the hand-off Liberty models and LEF abstract of run 7.
