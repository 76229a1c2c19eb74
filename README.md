# Bellbird-DWC

Bellbird-DWC is the large-kernel depthwise convolution engine of the phone
NPU, hardened as one flat ASAP7 macro for 1.0 GHz at SS (0.63 V, 100 C). It
convolves one group of four channels over a strip 64 columns wide with square
kernels of odd size 7 to 31, INT8 activations and weights, 32-bit sums and an
INT8 requantizer. Eight 256x32 SRAMs hold 32 input rows, and one 256x256 SRAM
holds two kernel groups. The block is built at H = 2 output columns per pass.

![Routed layout](runs/bellbird_dwc_routed.png)

The picture is the routed design of run 10, the candidate for release 1.1,
without the supply grid. The kernel store is on the west edge and the eight
line banks stand on the south edge.

## Status

### Release 1.1: not released

Release 1.1 shares one requantizer lane among the column slots, stitches
the scan chains by clock leaf once the tree is built, checks the kernel
write data's hold against the edge before the write, and derives the
outline again. Run 10 is its candidate, built in a working folder at
commit 5abf59b, whose views and sign-off figures are committed. It is
not released, for two reasons:

- The skew of `clk` misses the specification's 80 ps at SS (97.3 ps) and
  TT (84.3 ps), and meets it at FF (79.4 ps). The 1.1 tree spreads wider
  than release 1.0's: the MAC array's kernel delay registers and the
  result FIFO's gated entries arrive first, and the requantizer's stage
  tags and the register tree's last leaves last. Run 10 delays the early
  leaves by one buffer and feeds the SRAM clocks from higher up, which
  took 4 ps off run 9's 101.3 ps at SS. This is the first of the attempts
  that the target still needs (Release 1.1, in `runs/`).
- No `make signoff` has run from a fresh clone of a 1.1 commit, and
  `signoff run signoff/bellbird_dwc.toml --release` has not run on 1.1.

Run 10's build folder was lost with its machine before its sign-off record
was complete. Of `signoff run --record` on it, `rebuilt`, `electrical` and
`slack` had passed; the rest is not recorded.

| Figure | Limit | Release 1.0 (run 8) | Release 1.1 candidate (run 10) |
|---|---|---|---|
| Synthesized cells at H = 2 | | 73,098 | 59,126 |
| Routed standard cells (no taps, fill or macros) | about 50,000 (ceiling 100,000) | 79,560 | 60,002 |
| Requantizer cells | | 20,552 | 6,736 |
| Hold buffers | | 6,001 | 955 |
| Hold buffers on scan hops | | 3,809 | 273 |
| Die | at most 29,392 um2 (1.0), 25,933 um2 (1.1) | 195.050 x 150.685 um, 29,391 um2 | 183.196 x 141.558 um, 25,933 um2 |
| Utilization after repair | | 57% | 56% |
| Setup slack at SS, extracted | 0 or more | +9.1 ps | +9.8 ps (own report; sign-off's not recorded) |
| Hold slack at FF, extracted | 0 or more | +2.6 ps | not recorded |
| Insertion delay of `clk`, SS / TT / FF | at most 350 ps | 294.0 / 233.5 / 204.3 ps | 321.6 / 257.2 / 226.2 ps |
| Skew of `clk`, SS / TT / FF | at most 80 ps | 74.1 / 64.8 / 61.4 ps | 97.3 / 84.3 / 79.4 ps (missed at SS and TT) |
| SLVT share of standard cells | at most 32% | 2.0% | 2.2% |
| Worst output transition at 10 fF, SS / TT / FF | at most 320 ps (the kit's) | 77.1 / 51.5 / 38.0 ps | 291.9 / 245.5 / 223.8 ps (`krn_ready`) |
| Row cycles at K = 7 / K = 31, H = 2 | at most 420 / 4,400 | 384 / 4,225 | 384 / 4,225 |
| Power at TT, workload (estimate) | | 79.3 mW | not recorded |
| Leakage at TT (estimate) | | 1.32 mW | not recorded |
| Static IR drop at TT (estimate) | at most 3% | 0.52% VDD, 0.66% VSS | not recorded |
| Liberty arcs against the block, SS / TT / FF | within 5 ps | 3.91 / 3.54 / 3.60 ps | not recorded |
| Mutants caught by the locked bench | 85% of 30, 70% of 20 | 93.3%, 95% | 93.3%, 90% |
| Line and branch coverage | 90% | 100%, 99.4% | 100%, 99.5% |

Figures that include the SRAMs rest on their typical-only views and are
estimates. The release 1.1 record in `runs/` gives cells by unit, hold
buffers by class and the worst paths of both releases.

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
Icarus Verilog, SymbiYosys with z3, ABC and Yices, and Python 3 with NumPy.
`build/` holds every result and can be a link to a cache folder. On eight
threads the build of release 1.1 to GDS takes about 80 minutes, 50 of them
in detailed routing, which needs about 22 GB of memory, and the sign-off
steps about an hour more.

| Command | What it does |
|---|---|
| `scripts/ci.sh` | The test command: runs everything that CI runs and ends with a count of passed and failed steps |
| `make flow` | Synthesis, floorplan and placement, with the flow checks and reports |
| `make final` | The clock tree, routing, the final database and the GDS, after `make place` |
| `make signoff` | Rebuilds everything to GDS, writes the hand-off views, runs `signoff run signoff/bellbird_dwc.toml` and every own check with its failing case, and fails when any own check fails |
| `make handoff` | Writes GDS, LEF, the Liberty models (a max and a min file at each of SS, TT and FF), netlist, SPEF, both mode SDCs and the scan chain order into `build/flow/handoff`, after `make final` |
| `make signoff-scripts` | The own checks alone, on the results that exist |
| `make global-route` | The flow through global routing, to judge a change before detailed routing |
| `make report-ports-WC`, `report-cells`, `hold-classes`, `report-paths-func-WC-setup` | Reports on the routed block, which `make signoff` writes: port transitions and input loads at a corner, cells by unit, hold buffers by class (scan hop, scan pin, SRAM pin, logic by unit), worst paths in `func` |
| `scripts/prove_mutants.sh` | The proofs and simulation witnesses for the surviving mutants, each with its failing case |
| `scripts/prove_exceptions.sh` | The proofs of the kernel write data's timing exceptions, each with its failing case |
| `scripts/h_range.sh` | The bench at H = 1 and H = 3, with a failing case on a broken lane |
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
- `views/`: the hand-off Liberty models and LEF abstract of the newest signed run.
