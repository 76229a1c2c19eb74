# Bellbird-DWC

Bellbird-DWC is the large-kernel depthwise convolution engine of the phone
NPU, hardened as one flat ASAP7 macro for 1.0 GHz at SS (0.63 V, 100 C). It
convolves one group of four channels over a strip 64 columns wide with square
kernels of odd size 7 to 31, INT8 activations and weights, 32-bit sums and an
INT8 requantizer. Eight 256x32 SRAMs hold 32 input rows, and one 256x256 SRAM
holds two kernel groups. The block is built at H = 2 output columns per pass.

![Routed layout](runs/bellbird_dwc_routed.png)

The picture is the routed design of run 8, release 1.0, without the supply
grid. The kernel store is on the west edge and the eight line banks stand
on the south edge.

## Status

### Release 1.0

Release 1.0 is run 8. Every figure below comes from it. A fresh clone of
commit 21ef071 with an empty build folder rebuilt it from the RTL to the GDS
with `make signoff`, identical to the working build in netlist and DEF. Its
sign-off run failed only `rebuilt`, because OpenSTA had written two pins'
arcs in another order. Commit 0fc8634 sorts them, and `make signoff` ran
again in that clone at 0fc8634, with nothing rebuilt. It gave SIGNOFF PASS
in both modes at every corner, and 0 of its 28 steps failed. Later commits
change only documents and records. In the working checkout, which holds the
locked limits, `signoff run signoff/bellbird_dwc.toml --release` on that
clone's build gave SIGNOFF PASS with 30 checks passed and the lock
compared. `signoff/pending` is empty. CI from a clean clone of 0fc8634 with
an empty HOME passed 18 steps and failed none. The release record (Release
1.0) gives the tool's own lines, the own steps' lines and the targets
against the figures, and Sign-off of run 8 compares run 8 with run 7.

Closed in this release:

- Every output's transition at the specification's 10 fF is within the
  kit's 320 ps at every corner, with the worst at 77.1 ps at SS
  (`reg_rdata[2]`). Both mode SDCs set the limit, and sign-off's electrical
  check judges it. Each scan chain has a buffer just inside each of its two
  pins. Run 7's `scan_out[14]` reached 363 ps and fails the same check.
- The hand-off SDCs carry sign-off's port budgets, each with its reference
  register. Before, they were written as if the tree were not built and
  gave the budgets from the ideal clock edge.
- The mutant proofs are decided by z3 and ABC's pdr, with no Yices engine,
  and mutant 8 now has a proof (Known weaknesses).
- The records give the worst paths (Worst paths of run 8), and the plan
  states the measured size (Sizes and margins).

Open: the known weaknesses and the known area gaps further down, each with
its figure and its cause. None of them fails a check or a target.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Row cycles at K = 7, H = 2 | at most 420 | 384 | bench `test=workload` on the RTL, sign-off of run 8 |
| Row cycles at K = 31, H = 2 (first row after K = 7 included) | at most 4,400 | 4,225 | same |
| Setup slack at SS, extracted, 5% OCV, 30 ps uncertainty | 0 or more | +9.1 ps (`func`) | run 8, sign-off |
| Hold slack at FF, extracted | 0 or more | +2.6 ps (`func` and `shift`) | run 8, sign-off |
| Insertion delay of `clk`, SS / TT / FF | at most 350 ps | 294.0 ps / 233.5 ps / 204.3 ps | run 8, `make check-clock-WC`, `-TC`, `-BC` |
| Skew of `clk`, SS / TT / FF | at most 80 ps | 74.1 ps / 64.8 ps / 61.4 ps | run 8, same |
| SLVT share of standard cells | at most 32% | 2.0% | run 8, same |
| Output transition at 10 fF, SS / TT / FF | at most 320 ps (the kit's) | 77.1 ps / 51.5 ps / 38.0 ps | run 8, sign-off and `make report-ports-WC`, `-TC`, `-BC` |
| Starting utilization | 54% | 54.01% | run 8, `make check-floorplan` |
| Outline | at most 29,392 um2 | 195.050 x 150.685 um, 29,391 um2, aspect 1.294 | run 8, sign-off |
| Cells | about 50,000 (ceiling 100,000) | 73,098 synthesized, 79,560 routed (no taps, fill or macros) | run 8, `make report-cells` |
| Bank read to accumulator | at most 8 cycles | 6 in every lane | `make check-depth` |
| Static IR drop at TT with the workload's activity (estimate) | at most 3% | 0.52% VDD, 0.66% VSS | run 8, sign-off |
| Power at TT, workload (estimate) | | 79.3 mW, 47.5 mW of it in the SRAMs | run 8, sign-off |
| Result pins on the tracks of their activation pins | every pin | 34 of 34 | run 8, `make check-routed` |
| Liberty arcs against the block's own timing, SS / TT / FF | within 5 ps | 3.91 ps / 3.54 ps / 3.60 ps worst | run 8, `make check-liberty-WC`, `-TC`, `-BC` |
| DRC and routing | no marker beyond a stock block's | 0 violations | run 8, sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 95% | run 8, sign-off |
| Line and branch coverage | 90% | 100%, 99.4% | run 8, sign-off |

Figures that include the SRAMs rest on their typical-only views and are
estimates.

To rebuild and check the release from a fresh clone, run `make signoff`
(about two and a half hours on eight threads). To compare the locked
limits as well, run `signoff run signoff/bellbird_dwc.toml --release` on
that build in a checkout that holds them. `scripts/ci.sh` runs the shorter
checks that CI runs.

## RTL freeze

The RTL is frozen at the netlist of placement run 6, which runs 7 and 8
also use. At 54% starting utilization it gave a die of 195.050 um x
150.685 um (29,391 um2), which the locked limits now hold as a goal. A later
RTL change needs a reason from a report, a review finding or a failing test.

## Using the repository

The tools the project needs are the installed `signoff` command (the sign-off
checks), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator,
Icarus Verilog, SymbiYosys with z3, ABC and Yices, and Python 3 with NumPy.
`build/` holds every result and can be a link to a cache folder. On eight threads, `make signoff` from a fresh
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
| `make report-ports-WC`, `report-cells`, `report-paths-func-WC-setup` | Reports on the routed block, which `make signoff` writes: port transitions and input loads at a corner, cells by unit and hold buffers, worst paths in `func` |
| `scripts/prove_mutants.sh` | The proofs that the surviving mutants cannot change the outputs, each with its failing case |
| `signoff run signoff/bellbird_dwc.toml --only lock,design,bench` | The testbench on the RTL |
| `python3 model/gen_cases.py` | Regenerates the test cases in `tests/cases/` |

## Known weaknesses

- Three of the 30 mutants drawn from the RTL survive the bench (8, 27 and
  93), and the command counts all three as survivors. `scripts/prove_mutants.sh`,
  which CI runs, proves each harmless with z3 or ABC's pdr, and each proof
  fails on a mutation that does change the outputs. Mutant 93 adds a wait on
  a condition that cannot turn false within a row. Its proof compares every
  output of the sequencer alone with z3, from a common value in each
  register that reset leaves alone. Mutant 27 reloads the requantizer's
  descriptor select on every cycle. Its proof, on z3, cuts out the MAC
  channels and requantizer lanes, compares the MAC arrays' control outputs
  in every cycle, and compares the select in every cycle with a valid sum,
  the only cycles in which a lane uses it for a result. Mutant 8 writes
  channel 3's half-1 shift early. One proof, on pdr, shows that two kernel
  loaders agree on every output but that field, which agrees whenever its
  half is loaded or loading. A second, on z3, shows on the unmutated design
  that the requantizer loads its select only from a loaded half. The two are
  joined by reasoning, and the mutant 8 patch was read off the mutated
  netlist and not checked against it by equivalence.
- Reset enables every requantizer stage and result FIFO entry, so the lanes
  also read the descriptor select in reset cycles. For mutants 27 and 8
  that read can differ, and a z3 run showed the select differing in a reset
  cycle. By reasoning, not proof, it can reach the idle value of
  `res_data` while `res_valid` is low. The proofs cover every result that
  is transferred, not those cycles.
- The SRAM views are typical only, so every timing, power and drop figure
  that includes the SRAMs is an estimate.
- In the final netlist, 11 of the 16 scan chains end on data flops that no
  reset clears, so `scan_out` is unknown after reset. The interface gives
  `scan_out` no meaning outside scan, and the netlist reset simulation judges
  only the handshake outputs.
- Hold at FF closes with only 2.6 ps to spare, on the wire from the
  `scan_in[0]` buffer to its first flip-flop, and the skew of `clk` at SS is
  74.1 ps against the specification's 80 ps (Worst paths of run 8).
- The Liberty models' setup and hold arcs are single values taken with
  sharp edges at the inputs, and the Liberty check compares at sharp edges
  only. Their output tables end at 69.12 fF.
- No fault coverage was measured for scan.
- The release was not rebuilt by one `make signoff` from an empty build
  folder at its own commit. The rebuild from empty ran at 21ef071, and the
  sign-off steps ran again at 0fc8634 on that build, whose flow stages'
  inputs are the same.
- OpenSTA wrote the timing groups of a pin with arcs to both clocks in an
  order that changed between builds. The Liberty writer now sorts them, and
  only the two builds of run 8 were compared after that fix.

## Known area gaps

Run 8 holds 79,560 standard cells against the estimate of 50,000. Both gaps
below are left for a later release (Sizes and margins, in the plan).

- The requantizer's four lanes, 20,552 cells with the requantizer's own
  logic, run at a quarter of their rate at H = 2. One lane serving the four
  channels in turn would keep up and save about 15,000 cells.
- Timing repair added 6,001 hold buffers. 3,781 of them sit on the scan
  path between neighbouring flip-flops of a chain, which are stitched by
  location and can hang on different clock leaves. Stitching by clock leaf
  after the tree is built should remove most of them and has not been
  tried. 780 more drive SRAM pins, whose views ask for 50 ps of hold.

## Documents

- `doc/interface.rst`: ports, protocols, register map, resets and the exact arithmetic.
- `doc/plan.rst`: the specification with its floorplan, clocking and budgets.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: notes for the NPU integrator.
- `runs/`: the run table and a record of each run that decided something.
- `views/`: the hand-off Liberty models and LEF abstract of run 8.
