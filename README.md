# Alturas-SNCP

Alturas-SNCP is the hitless ODUk/ODUflex subnetwork connection protection selector of one
100G slice of an OTN switch chip. Each ODU reaches the block twice, as a working and a
protect copy on two 128-bit streams. The block delays the earlier copy in eight
slot-interleaved SRAM banks so that both copies line up word for word, debounces signal
fail and signal degrade per ODU, and moves an ODU from one copy to the other at a
multiframe boundary without losing or repeating a word. The egress mapper reads the
selected stream one word a cycle. The design is one flat hard block in ASAP7 at
1.0625 GHz (941 ps) with ten SRAM macros, built for 48 ODUs.

![Floorplan of the final layout](runs/floorplan.png)

The picture shows the final layout of route-56r: the eight banks across the middle and the
two context SRAMs at the west end (pale boxes with their names), the comparator and arbiter
(cyan) in the north-west, along the north band's south side and in the south-west, the
working ingress (green) in the north band, the protect ingress (yellow) in the north-east
and beside the south context SRAM, the selector (magenta) in the south-east and up the
east edge, the bank controllers (red) among the banks, the register file and port (dark
green) in the north-west and the middle of the south band, and the clock trunk with its
regional gates (blue).

The block is **not signed off** at the specification's targets: the `clk_core` insertion
misses at SS (354.2 ps against 350). By the design's own bench alone the mutant check
catches 25 of 30, one under the release bar, because survivor 27 in the reader's new start
logic still wants its test. The open list gives both with the other open items.

Every figure in this file comes from the layout route-56r and its sign-off run
signoff-56r, one `make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit
ae2b512 with the locked limits beside it (77 min), which ended **SIGNOFF PASS** (28
checks passed) and renewed runs/signoff.csv (commit d221cbd), unless a row names another
run. No run under the release bars (`SIGNOFF_ARGS=--release`) was made on this layout;
the last one, signoff-54s, judged route-54r. The project's clock report on the same
database fails only the insertion at SS, so the `make signoff` target exits with an error
for it alone; skew, the gate window and every SRAM clock lead pass, as do scan shift, the
reset X check and the floorplan check. Later commits change only documents and records.

## Targets and results

Every figure comes from signoff-56r, the whole sign-off run (`make signoff`) from a clean
checkout of commit ae2b512, on the layout route-56r that the same run built, unless the
last column names another run. runs/runs.csv lists every run, and runs/signoff-56r.txt
holds excerpts of the run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in both modes | SIGNOFF PASS, 28 checks, lock judged, record renewed; not run under the release bars | signoff-56r |
| Throughput | 1,000 words per 1,000 cycles on each stream and at egress | 1,000 | bench `workload`, signoff-56r |
| Egress latency | at most 8 cycles | 7 | bench `workload`, signoff-56r |
| Testbench | every run passes, on the RTL and the netlists | 17 of 17 items, with the model cases and edge cases among the 12 runs; gate-level runs 24 of 24 | signoff-56r |
| Testbench time | the 12 runs within the sign-off command's 40 s | **67 s** inside signoff-56r (66 s with design and bench alone on a quiet machine for signoff-55d, commit 14abfab) | signoff-56r |
| Response latency | judged up to 8 cycles, 9 fails | the self-test of `tests/run_bench.sh` passes at 8 and fails at 9 in all three checkers | bench-56 |
| Coverage | lines and branches, by the design's own bench | 99.8% of lines, 99.8% of branches | signoff-56r |
| Mutants | 26 of 30 and 14 of 20 by the design's own bench (release bars) | 26 of 30 (86.7%) and 19 of 20 (95%) with the gate activity bench; **25 of 30 (83.3%)** and 18 of 20 (90%) by the design's own bench alone, one short of the release bar for all mutants | signoff-56r |
| Gate activity | every gate closed without work in its region, open with it | all 142 gates follow their rules; fails on survivors 9 and 100 (not rerun on the mended RTL, whose mutant check counts the gate bench) | `make gates`, commit 25b252c |
| Equivalence | final netlist equal to the RTL | pass, with `scan_en` at 0; the RTL check took 10 of 84,178 compare points on 20,000 random cycles instead of a proof | signoff-56r |
| Cells | about 48,000 planned | 126,635 from synthesis at NUM_ODU = 48 (the size check counts 126,480 without buffers and allows 144,000 against the 96,000 that the specification plans; the specification explains the count by unit) | signoff-56r |
| Setup, 941 ps, 5% OCV, 28 ps | slack of at least 0 in both modes at SS, TT and FF | +18.6 ps (`func`, SS, `u_cmp.w_n[0]` to `u_cmp.later_gap[15]`); every mode and corner met | signoff-56r |
| Hold, 8 ps | slack of at least 0 in both modes at SS, TT and FF | +15.5 ps (`shift`, FF, `u_cfg_port.xwdata_q[13]` to `u_regs.wdata_q[13]`); +19.1 ps in `func` | signoff-56r |
| Slew, capacitance, fanout | Liberty's limits | every pin within them, both modes, SS, TT and FF | signoff-56r |
| `clk_core` insertion | at most 350 ps | **354.2 ps at SS**, 248.8 ps at FF (362.2 ps on route-55r, 374.1 ps on release 1.2) | clock report, signoff-56r |
| `clk_core` skew | at most 80 ps | 71.2 ps at SS, 58.5 ps at FF | clock report, signoff-56r |
| Gate window, regional gates and their copies | at most 25 ps | 10.5 ps at SS, 16.0 ps at FF | clock report, signoff-56r |
| SRAM clock lead | at least 20 ps at FF (the specification's derivation) | 20.6 (bank 2) to 35.7 ps (estimate, typical SRAM views) | clock report, signoff-56r |
| Gated `clk_core` flops | at least 85% | 87.9% | clock report, signoff-56r |
| SLVT cells | at most 35% | 11.9% | clock report, signoff-56r |
| Gate domains | every sink within 100 um of its gate | **11 of 162 gates and copies have a sink further away** (up to 156 um) | floorplan check, signoff-56r |
| Routing | signals on M1 to M7, DRC and LVS clean | no routing violation, DRC and LVS pass | signoff-56r |
| Static IR drop | at most 3% per rail, 4 mW a bank and 1.5 mW a context SRAM | 1.84% `VDD`, 1.93% `VSS` at 119.3 mW (estimate, SRAM power assumed) | signoff-56r |
| Outline | 53% at the floorplan, about 1.4:1 | core 227.7 x 319.7 um (1.40:1), die 75,163 um2, 64.4% after routing | route-56r |
| Pin registers | beside their pins (12 um east, 20 um elsewhere) | all 503 within their limits | floorplan check, signoff-56r |
| Scan | shift through every chain | 16 chains, 27,217 flops, shift passes through every chain | scan shift, signoff-56r |
| Reset | no control output unknown after reset | passes on the RTL and the final netlist | X check, signoff-56r |
| Signals between units | at most 160 bits between two units | at most 152 | unit count, signoff-56r |
| Hand-off views | every view builds and reads back | `make handoff` with sign-off's extraction: HANDOFF CHECK PASS, on route-56b, whose final DEF is byte-identical to route-56r's | handoff-56b |

The SRAMs have typical views only, so every figure at their pins rests on those views,
derated by 10% at every corner.

## What is closed and what is open

Closed: the specification, interface, integration notes and review table (doc/), the
Murphi models, the RTL at full size, the testbench with its reference model, which runs
the model counterexamples and the port-level edge cases as its own tests and judges every
response against a history of 16 requests (a latency of 8 passes, 9 fails), the gate
activity bench, the constraints of both modes, synthesis, floorplan, pins and every port's
register beside its pin, power grid, scan, placement, the clock trunk and trees, routing,
the ECO stage and the GDS (`make final`), the hand-off views and their read-back check
(`make handoff`), and, on route-56r, every sign-off check and project check but the clock
report's insertion and the gate domains that cause it. Every whole read of per-ODU state
between units is narrowed, and `make unit-links` holds each pair of units to 160 bits. CI
runs the sign-off of sources, bench, coverage and mutants, the layout through placement,
equivalence, early sign-off, the floorplan check and the count of bits between units.

Open, each with its figure and cause in `signoff/pending`:

- `clk_core` insertion misses at SS (354.2 ps against 350 on route-56r; 362.2 ps on
  route-55r, 374.1 ps on release 1.2). The latest sinks are the comparator's and
  arbiter's registers on the comparator's ungated tap. The trees below the gates take up
  to five buffers where the budget has three levels, because without unit areas the
  gates' flops lie over large parts of the core. The plan's unit areas missed setup by
  147 ps and would not route, because every exchange between areas ends in the reader's
  logic. Next: a register at each end of the exchanges between areas, and the areas.
- The floorplan check's gate domain item is open for the same reason: 11 of 162 gates and
  copies have a sink more than 100 um away on route-56r.
- The design's own bench takes 67 s of the sign-off command's 40 inside signoff-56r
  (bench_time), which slows the mutant and gate-level checks and CI.
- The gate activity check cannot be part of the design's own bench, which the sign-off
  command forbids to reach inside the design, so under the release bars survivors 9 and
  102 stay survivors of the design's own bench (tb_gate_activity, mutant_survivors).
  Survivors 10 and 22 cannot change an output and 29 was not traced. Survivor 27, the
  round step of a reader start whose paired request comes in the load's own cycle at
  rank 0, is new with the start logic and wants a `start_window` pair placed so. With it
  the design's own bench catches 25 of 30 mutants, one under the release bar. Control
  survivor 103 wants a test that takes a high ODU's guarding protect copy out of
  multiframe.
- The `stop_request` case covers stops by switches, not the comparator's re-centre, and
  its catch rests on the pending-switch form (tb_stop_cases).
- The case `start_window` places each pair's slots against the comparator's sweep of this
  RTL, which no port shows, so a change of the sweep's timing can move the phases around
  a reader's start that it covers without failing (tb_start_window).
- CI took 1,532 s on the landing of commit d77adf9, over the 20-minute aim. The mutant
  check, which repeats the bench's runs, is its longest step (ci_time).
- The copy guard keeps copies of both sides' positions, at 2.9 points of utilization,
  because the locked testbench of release 1.2 could not judge the latency of 8 that an
  exchange of one ODU a request needs. The bench now can, so the next RTL change may
  take it. The floorplan check's window for the placed design ends at 63% instead of 60%
  for that reason.
- Sign-off's RTL check took 10 of its 83,872 compare points (`u_regs.odu_word_q[24]` and
  nine more) on 20,000 random cycles instead of a proof.
- One coverage exclusion covers reachable code (a saturation after 256 realignments).
- Capture mode is neither constrained nor timed, and no test pattern beyond the shift
  check exists. The SRAMs have typical views and no layout, so every figure at their pins
  is an estimate and the GDS holds them as empty cells.
- No earlier ECO script or metal change stands outside the build: `flow/eco.tcl` is the
  only ECO, and every build runs it.

## Releases

Tags are not carried with the branch, so each release is named by its commit as well.

| Release | Tag | Commit | Layout and sign-off run | Clock report |
|---|---|---|---|---|
| 1.2 | `v1.2` | a03bc69 | route-51r, signoff-51r: SIGNOFF PASS, lock judged | insertion 374.1 ps at SS (fails), skew 73.5 and 55.5 ps (passes) |
| 1.1 | `v1.1` | 6669ad2 | route-49s, signoff-49s: SIGNOFF PASS, lock judged | insertion 437.9 ps at SS (fails), skew 72.8 and 59.2 ps (passes) |
| 1.0 | `v1.0` | 98413fa | route-48r, signoff-48r and the release run signoff-48s: SIGNOFF PASS | insertion 483.5 ps and skew 92.6 and 85.4 ps (fail) |

Release 1.2 narrows every read of another unit's per-ODU state, builds the root mux as an
AO22 fed straight from its pin, copies the gates of spread units and banks by region and
by distance, keeps each SRAM's launch registers on its gate, and holds the pin registers in
place through the tree. It meets every target that 1.1 meets in the same checks, and its
insertion is 63.8 ps lower. Its mutant score by the design's own locked bench alone is
lower than 1.1's (24 of 30 against 27 of 30), as the open list says. Its release run is
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit a03bc69, which renewed
runs/signoff.csv, followed by `make handoff` on the same routed database. Later commits
change only the documents, the records in runs/ and the pending list.

It hands over the RTL, the constraints of both modes, the scripts that rebuild the layout
from a clean checkout, and the views that `make handoff` builds from it: GDS, LEF
abstract, Liberty at SS, TT and FF, the final netlist, SPEF of each corner and the
stand-alone SDC of each mode and corner (doc/integration.rst). It is released **not
signed off**, with the insertion miss above, and the chip must balance its tree to the
insertion of the Liberty models.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sncp.sv` is the top |
| `tb/`, `tests/` | the testbench with its reference model and its agents for the model cases and the port-level edge cases, the gate activity bench (`tests/gates/`), the reset X check, test inputs and failing cases in `tests/cases/` |
| `model/` | Murphi models of the slot-buffer protocol and the context pipeline |
| `macros/` | the generator and abstract views of the 128 x 64 context SRAM |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, pins, pin registers, power grid, scan, clock trunk, repair, ECO, pictures and hand-off scripts for OpenROAD-flow-scripts |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `scripts/` | the project's own checks (floorplan, clock report, reset X check, scan shift, hand-off read-back), the clock table of the specification and the test command |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs, a record of each run that decided something, sign-off excerpts and the recorded sign-off figures |
| `tools/` | every call of the synthesis, layout, simulation and equivalence tools, with their versions (see `tools/README.rst`) |

## Building and testing

The build needs the machine's installed tools: the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Verilator, Yosys, KLayout, ImageMagick, and the sign-off command
`signoff`, which is the project's sign-off. Only its verdict SIGNOFF PASS signs the block
off. `build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

    make                # synthesis, placement, picture, checks, early sign-off, equivalence
    make final          # clock tree, routing, ECO, fill and GDS
    make bench          # every testbench run, the latency self-test and the four-state run
    make bench-fails    # the bench's edge cases on two faulty designs, where they must fail
    make gates          # gate enables against their regions' work, and its failing cases
    make model          # the Murphi models (needs the rumur package)
    make signoff        # GDS, the whole sign-off run, then the project's checks on the layout
    make handoff        # hand-off views into build/handoff, then their read-back check
    make floorplan-picture   # the picture above, from the final layout
    make gate-spread    # each clock gate's sinks on the placed design: box and farthest sink
    make unit-links     # bits between units in the synthesized netlist, against their limits

`make signoff` runs `signoff run signoff/sncp.toml` (every check, both modes, SS, TT and
FF), then the project's own checks on the routed database: the clock report at SS and FF
with sign-off's extraction (gate arrivals and window, insertion, skew, SRAM clock lead,
gated share, SLVT share, utilization, and each gate's latest sink after the gate), the reset X check on the RTL and the final
netlist, the scan shift simulation through all 16 chains, the floorplan check, the
gate spread report of the routed layout and the count of bits between units. It
fails if any of them fails. `make signoff SIGNOFF_ARGS=--record` also renews
runs/signoff.csv, against which the record check compares later runs. The sign-off command
takes `--record` only in a run without the release bars, so a run with
`SIGNOFF_ARGS=--release` follows on the commit that holds the renewed record. On this
machine (15 cores) the whole command took 77 min from an empty `build/` for signoff-56r.

The test command, which `.ci/run` runs:

    make test

It runs `scripts/test.sh`: `signoff run signoff/sncp.toml --only lock,design,bench,coverage,mutants`,
the layout through detailed placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro, an unconnected supply or a placement
that will not route), equivalence of the placed netlist with the RTL, `signoff run --early`
on the placed layout, the floorplan check with its failing case, and the count of bits
between units on the synthesized netlist, with independent parts side by side. CI ran it
in 1,532 s on the landing of commit d77adf9, over the 20-minute aim; the mutant check,
which repeats the bench's runs, is its longest step (bench_time, ci_time).
