# Bellbird-DWC

Bellbird-DWC is the large-kernel depthwise convolution engine of the phone
NPU, hardened as one flat ASAP7 macro for 1.0 GHz at SS (0.63 V, 100 C). It
convolves one group of four channels over a strip 64 columns wide with square
kernels of odd size 7 to 31, INT8 activations and weights, 32-bit sums and an
INT8 requantizer. Eight 256x32 SRAMs hold 32 input rows, and one 256x256 SRAM
holds two kernel groups. The block is built at H = 2 output columns per pass.

![Routed layout](runs/bellbird_dwc_routed.png)

The picture is the routed design of run 12, release 1.2, without the
supply grid. The kernel store is on the west edge and the eight line banks
stand on the south edge.

## Status

### Release 1.2

Release 1.2 keeps the RTL of release 1.1 and works on four hand-off items.
Every port's buffer stands beside its pin, so `krn_ready` falls from 291.9 ps to
68.5 ps at SS at 10 fF. A hold ECO on the extracted routing leaves at
least 6 ps of hold in both modes at SS, TT and FF, the project's own
margin for flat timing in the NPU, which is not the specification's. The
project's own stuck-at ATPG measures the scan design's coverage on the
final netlist. The two bench runs that catch mutant 10 stay in the extra
bench, because sign-off's design check allows the bench's run list at most
12 runs, which it holds.

Release 1.2 is commit 0f0562b, and run 12 is its build. A fresh clone of
0f0562b with an empty build folder rebuilt it from the RTL to the GDS with
`make signoff` on eight threads in 172 minutes: SIGNOFF PASS with 29 checks
passed (lock, frozen, antenna, levels and faults not applicable, since no
lock lay beside the clone), and 0 of its 37 steps failed, the ATPG's pattern check (97,050
bits over 16 patterns) among them. The rebuilt netlist and DEF are
identical to those of run 12, which was first built in a working build
folder and whose views and `runs/signoff.csv` are committed. `signoff run
signoff/bellbird_dwc.toml --release` on the clone's build then passed
30 checks with the lock compared, the testbench included. The
commits after 0f0562b change no input of a flow stage. They add a report
of the hold ECO router's markers (`make report-drc-markers`, not a
sign-off step), hold the final database's thermal sensor corner empty in
the routed check, and change documents and records. To rebuild release
1.2, run `git checkout 0f0562b` in a fresh clone and then `make signoff`
(about three hours on eight threads); `make signoff` at a later commit
builds the same layout and runs the later checks too.

The routed check (`make check-routed`) holds the 10 x 10 um keep-out of
the final database to no row, no instance and no M1 to M4 shape, wires,
vias, patches, pins and rails included, and fails on a copy with a cell, a
wire, a via and a patch there (`make check-routed-keepout-bad`). The LEF
step checks only the abstract after its cut. `make signoff` at 4737b43
rebuilt run 12 from an empty build folder in 158 minutes on eight threads,
with views byte for byte those committed from run 12: the corner was
empty, the layout was not changed, and the run gave SIGNOFF PASS (30
checks passed, the lock beside the checkout) with 0 of its 38 steps
failed (run `run12k` in `runs/runs.csv`; the release record in `runs/`
gives its hashes).

| Figure | Limit | Release 1.0 (run 8) | Release 1.1 (run 11) | Release 1.2 (run 12) |
|---|---|---|---|---|
| Synthesized cells at H = 2 | | 73,098 | 59,126 | 59,126 |
| Routed standard cells (no taps, fill or macros) | about 50,000 (ceiling 100,000) | 79,560 | 60,002 | 60,265 |
| Hold buffers | | 6,001 | 955 | 1,257 (181 of them from the hold ECO) |
| Die | at most 29,392 um2 (1.0), 25,933 um2 (1.1) | 195.050 x 150.685 um, 29,391 um2 | 183.196 x 141.558 um, 25,933 um2 | 183.196 x 141.558 um, 25,933 um2 |
| Utilization after repair | | 57% | 56% | 56% |
| Setup slack at SS, extracted | 0 or more (4.3 ps, the project's) | +9.1 ps | +4.3 ps | +6.0 ps |
| Hold slack, worst of both modes at SS, TT and FF | 0 or more (6 ps, the project's) | +2.6 ps | +2.4 ps | +6.8 ps (FF; SS +14.8 ps, TT +10.1 ps) |
| Insertion delay of `clk`, SS / TT / FF | at most 350 ps | 294.0 / 233.5 / 204.3 ps | 321.6 / 257.2 / 226.2 ps | 320.9 / 255.8 / 224.5 ps |
| Skew of `clk`, SS / TT / FF | at most 80 ps | 74.1 / 64.8 / 61.4 ps | 69.7 / 64.7 / 67.8 ps | 70.1 / 62.9 / 66.3 ps |
| SLVT share of standard cells | at most 32% | 2.0% | 1.5% | 1.5% |
| Worst output transition at 10 fF, SS | at most 320 ps (kit), 100 ps (the project's) | 77.1 ps | 291.9 ps (`krn_ready`) | 69.3 ps (`scan_out[6]`; `krn_ready` 68.5 ps) |
| Farthest port cell from its pin | 10 um (the project's) | | 126.4 um (`krn_valid`) | 2.8 um |
| Row cycles at K = 7 / K = 31, H = 2 | at most 420 / 4,400 | 384 / 4,225 | 384 / 4,225 | 384 / 4,225 |
| Power at TT, workload (estimate) | | 79.3 mW | 80.0 mW | 79.7 mW |
| Static IR drop at TT (estimate) | at most 3% | 0.52% VDD, 0.66% VSS | 0.48% VDD, 0.48% VSS | 0.46% VDD, 0.47% VSS |
| Static IR drop at SS, specification's SRAM power (estimate) | at most 3% | 0.74% VDD, 0.73% VSS (run 8 rebuilt) | 0.74% VDD, 0.71% VSS | 0.74% VDD, 0.71% VSS |
| Liberty arcs against the block, SS / TT / FF | within 5 ps | 3.91 / 3.54 / 3.60 ps | 3.57 / 3.33 / 3.40 ps | 3.99 / 2.64 / 2.69 ps |
| Mutants caught by the bench | 85% of 30, 70% of 20 | 93.3%, 95% | 93.3%, 90% | 93.3%, 90% (96.7%, 90% with the extra bench) |
| Line and branch coverage | 90% | 100%, 99.4% | 100%, 99.5% | 100%, 99.5% |
| Stuck-at test coverage, collapsed | 98% (the industry's usual bar) | | | 98.52% (fault coverage 97.40%) |

Figures that include the SRAMs rest on their typical-only views and are
estimates. The release 1.2 record in `runs/` gives hold by mode and
corner, hold buffers by class, the port transitions with their driver
distances, power by group and the fault classes, against release 1.1.

### Release 1.1

Release 1.1 shares one requantizer lane among the column slots, stitches
the scan chains by clock leaf once the tree is built, checks the kernel
write data's hold against the edge before the write, derives the outline
again, and balances the clock leaves on the routed wires by threshold
voltage swaps. Nothing changes in what the block computes or shows at its
ports. The release commit is 61c70e0, and run 11 is its build.

A fresh clone of 61c70e0 with an empty build folder rebuilt it from the
RTL to the GDS with `make signoff` on eight threads in 81 minutes: SIGNOFF
PASS with 30 checks passed, and 0 of its 29 own steps failed. `signoff run
signoff/bellbird_dwc.toml --release` on that build then passed 30 checks
with the lock compared, the testbench included. The commits after 61c70e0
up to ceaf949 change only documents and records. To rebuild release 1.1, run `git
checkout 61c70e0` in a fresh clone and then `make signoff`.

The clock skew target took three attempts in release 1.1. Run 9's tree
missed it at SS and TT (101.3 ps and 85.4 ps), run 10's delayed leaves took
only 4 ps off at SS (97.3 ps), and run 11 slows the early leaves on the
extracted routing by threshold voltage swaps of their drivers, which change
no wire (`flow/clock_eco.tcl`, Clock tree in the plan). The release 1.1
record in `runs/` gives its figures.

### Release 1.0

Release 1.0 is run 8, at commit 0fc8634. A fresh clone of commit 21ef071
with an empty build folder rebuilt it from the RTL to the GDS with `make
signoff`, and at 0fc8634 `make signoff` ran again in that clone with
nothing rebuilt: SIGNOFF PASS, and 0 of its 28 own steps failed.
`signoff run signoff/bellbird_dwc.toml --release` on that build passed 30
checks with the lock compared. The commits up to f84c751 change only
documents and records. To rebuild release 1.0, run `git checkout 0fc8634`
in a fresh clone and then `make signoff` (about two and a half hours on
eight threads). The release 1.0 record and Sign-off of run 8, in `runs/`,
give its figures.

## RTL freeze

Release 1.0 froze the RTL at the netlist of placement run 6, which runs 7
and 8 also use. At 54% starting utilization it gave a die of 195.050 um x
150.685 um (29,391 um2), which the locked limits hold as a goal.

Release 1.1 froze the RTL again, with one requantizer lane shared among
the column slots. The reason is the cell report of run 8, whose four lanes
held 20,552 cells and ran at a quarter of their rate (Sizes and margins, in
the plan). Its 59,126 synthesized cells gave a die of 183.196 um x
141.558 um (25,933 um2) at the same 54% and aspect, and
`signoff/bellbird_dwc.toml` holds that area as a second `die_area_um2`
goal beside the locked one. A later RTL change needs a reason from a
report, a review finding or a failing test.

## Using the repository

The tools the project needs are the installed `signoff` command (the sign-off
checks), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator,
Icarus Verilog, SymbiYosys with z3, ABC and Yices, g++, and Python 3 with
NumPy and python-sat. `build/` holds every result and can be a link to a
cache folder. On eight threads run 12's detailed routing took 47 minutes at 23 GB
of memory, and its hold ECO, which routes again around its 181 new cells,
about 70 minutes with one restart of the router. The sign-off steps take
about 25 minutes more, 17 of them in the gate-level pattern check.

| Command | What it does |
|---|---|
| `scripts/ci.sh` | The test command: runs everything that CI runs and ends with a count of passed and failed steps |
| `make flow` | Synthesis, floorplan and placement, with the flow checks and reports |
| `make final` | The clock tree, routing, the clock skew ECO, the hold ECO, the final database and the GDS, after `make place` |
| `make signoff` | Rebuilds everything to GDS, writes the hand-off views, runs `signoff run signoff/bellbird_dwc.toml` and every own check with its failing case, and fails when any own check fails |
| `make handoff` | Writes GDS, LEF, the Liberty models (a max and a min file at each of SS, TT and FF), netlist, SPEF, both mode SDCs, the scan chain order and the stuck-at patterns into `build/flow/handoff`, after `make final` |
| `make signoff-steps` | Every step of `make signoff` on the results that exist, without rebuilding |
| `make signoff-scripts` | The own checks alone, on the results that exist |
| `make global-route` | The flow through global routing, to judge a change before detailed routing |
| `make check-routed`, `check-routed-keepout-bad` | The routed check on the final database: utilization, result pin tracks, and the thermal sensor keep-out (no row, instance or M1 to M4 shape), with its failing case, which CI runs on the placed database |
| `make report-ports-WC`, `report-cells`, `hold-classes`, `report-paths-func-WC-setup` | Reports on the routed block, which `make signoff` writes: port transitions and input loads at a corner with each port cell's distance from its pin (failing beyond 10 um, and at SS beyond 100 ps), cells by unit, hold buffers by class (scan hop, scan pin, SRAM pin, logic by unit) before and after the hold ECO, worst paths in `func` |
| `make atpg`, `atpg-patterns` | The stuck-at ATPG on the final netlist and its coverage report (`build/flow/atpg/coverage.txt`), and the gate-level check of 16 patterns with a forced fault, which `make signoff` runs |
| `make power-groups`, `grid-drop-routed` | Power by group from sign-off's power table, and the static drop at SS with the specification's SRAM power, which `make signoff` runs after the sign-off command |
| `scripts/prove_mutants.sh` | The proofs and simulation witnesses for the surviving mutants, each with its failing case |
| `scripts/prove_exceptions.sh` | The proofs of the kernel write data's timing exceptions, each with its failing case |
| `scripts/h_range.sh` | The bench at H = 1 and H = 3, with a failing case on a broken lane |
| `signoff run signoff/bellbird_dwc.toml --only lock,design,bench` | The testbench on the RTL |
| `python3 model/gen_cases.py` | Regenerates the test cases in `tests/cases/` |

## Known weaknesses

- Four of the 30 mutants drawn from the 1.1 RTL survive the bench's run
  list (8, 10, 94 and 102). `scripts/prove_mutants.sh`, which CI runs,
  proves 8 and 94 harmless, each proof failing on a mutation that does
  change the outputs; the joint proof of mutant 8 rests on reasoning
  between two proofs, and its patch was read off the mutated netlist and
  not checked against it by equivalence. Mutant 102 holds the
  requantizer's `valid_result` high in reset: a proof shows that it
  changes no port but `res_data` while `res_valid` is low, and a
  simulation witness shows that it does change `res_data` then, after two
  short resets. Mutant 10 is a real escape of the run list (design review
  T6 and U1). The extra bench's long case with random stream duties at
  seeds 4 and 8 catches it, but sign-off's design check allows the run list
  at most 12 runs, which it holds, so the two runs can join it only in
  place of two others. The item stands in `signoff/pending` under the
  project's own key `lock`.
- The scan order's failing case is an environment switch of the flow
  (`BELLBIRD_SCAN_BAD_ORDER=1`), not a file in `tests/cases/`.
- The SRAM views are typical only, so every timing, power and drop figure
  that includes the SRAMs is an estimate.
- Some scan chains end on data flip-flops that no reset clears, so
  `scan_out` is unknown after reset. The interface gives `scan_out` no
  meaning outside scan, and the netlist reset simulation judges only the
  handshake outputs.
- Setup at SS closes with 6.0 ps to spare and hold at FF with 6.8 ps, on
  thin margins. The hold ECO's router kept 566 of its own faults after 64
  passes, and sign-off's `routing`, `drc` and `lvs` checks passed on the
  result. `make report-drc-markers` classes them on run 12: 429 name a
  clock net under the clock tree's non-default rule, most at a gap
  between the kit's spacing and the rule's double spacing, and 164 of the
  spacing markers lie on wire that the net had before the ECO and no
  longer has in the written database. Why the router keeps them was not
  found (design review, U8).
- The hold ECO times the fast corner alone, with the new wires seen
  without parasitics, and keeps 3 ps over the 6 ps goal for them. It keeps
  its buffers off every net within 60 ps of setup at SS, so a hold miss on
  such a net would stay for the flow to report.
- The clock ECO judges timing in a session that loads SS and FF together
  and reads hold better than sign-off does. The hold ECO after it times as
  sign-off does, and closes what the swaps leave.
- `clk` drives two cells: its register tree starts beside the pin, and the
  root of the gated branches stands at the middle of the die, about 74 um
  of wire from the pin, where the tree builder put it. The port report
  measures the nearest cell.
- 233 hold buffers of the MAC array sit on register-to-register wires
  between pipeline stages of each channel, where the low product bits copy
  the partial products (design review U5). Removing them needs an RTL
  change, which this release does not make.
- The Liberty models' setup and hold arcs are single values taken with
  sharp edges at the inputs, and the Liberty check compares at sharp edges
  only. Their output tables end at 69.12 fF.
- Stuck-at test coverage is 98.52% (fault coverage 97.40%) against the usual 98%, with little to
  spare. The faults that no pattern can test lie behind the SRAMs and the
  register port's synchronizers, and the reset synchronizers have no
  test-mode bypass. Observation flops or a test-mode bypass at the SRAM
  pins, scan on the synchronizers' second stage and a reset bypass would
  lift it. Of the patterns, 16 were simulated on the gate netlist, and
  faults on the scan path and clock tree count as detected by the chain
  test. Transition-delay (at-speed) faults are not targeted.
- Power by group for release 1.0 comes from a rebuild of 0fc8634 that
  finished its routing again in this release's work: 79.32 mW at TT,
  against the 79.29 mW of run 8's sign-off record, so its routing is not
  byte for byte run 8's.
- The block was not timed flat inside the NPU. It keeps 6 ps of hold for
  that, which the notes on closing give as the usual loss.

## Known area gaps

Run 12 holds 60,265 standard cells against the estimate of 50,000. The
MAC array's 64 multipliers of 8 x 8 bits and their adder trees hold most of
the excess (Where the cells go, in the plan).

## Documents

- `doc/interface.rst`: ports, protocols, register map, resets and the exact arithmetic.
- `doc/plan.rst`: the specification with its floorplan, clocking and budgets.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: notes for the NPU integrator.
- `runs/`: the run table and a record of each run that decided something.
- `views/`: the hand-off Liberty models and LEF abstract of the newest signed run (run 12).
