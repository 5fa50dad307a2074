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

The picture shows the final layout of route-54r, the layout of the mended RTL: the eight
banks across the middle and the two context SRAMs at the west end (pale boxes with their
names), the working ingress (green) and the protect ingress (yellow) in the north band,
the comparator and arbiter (cyan) at the west and south edges, the selector (magenta) in
the south-east, the bank controllers (red), the register file and port (dark green) at the
south edge and the clock trunk with its regional gates (blue).

The block is **not signed off** at the specification's targets: the `clk_core` insertion
misses at SS (363.7 ps against 350), as the open list says. Commit 48c1b51 mends three
faults that the RTL after the port-fault mends still showed at its ports (run record
"Faults at the ports after the port-fault mends"): a stop of the reader answers a request
of its ODU in the same cycle empty, an ingress unit takes a word only if its slot is still
valid where the register file picks the slot's row, and the register port answers
`cfg_err` at once while the core is not ready even when `clk_core` stopped in the reset.
Each has a test in the design's own bench (commit c759117) that fails on the RTL before
(commit dcac3d1). The interface's far-flag bound now adds up to `2 (j + 1)` frames for
each chance agreement of the signatures.

The flow builds the clock tree anew for the mended RTL (run record "Clock tree of the
mended RTL", commit faa462e): launch registers that the placer left far from their SRAM
move beside it, each register file ODU row's flops move together under an `ICGx5` with
its own leaves, row taps stand beside their group buffers, and an SRAM's clock stays ahead
of the cells that delay its bank's tree, so its lead is trimmed from the whole delay.

The layout route-54r and its sign-off run signoff-54r come from one
`make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit ada3029 with the locked
limits beside it (61 min). It ended **SIGNOFF PASS** with 28 checks passed and renewed
runs/signoff.csv (commit 9e6456d). The release run signoff-54s, `make signoff SIGNOFF_ARGS=--release` on a clean checkout of that commit, also ended **SIGNOFF PASS**, 29 checks passed with the record check among them (17 of 17 figures within their margins), mutants 26 of 30 and 18 of 20 under the release bars. The project's clock report on
the same database fails only the insertion at SS; skew (61.8 and 57.5 ps), the gate
window (9.9 and 13.8 ps) and every SRAM clock lead at FF (21.8 ps or more) pass. Scan
shift, the reset X check and the floorplan check pass. The `make signoff` target therefore
exits with an error, for the clock report alone. Later commits change only documents and
records.

## Targets and results

Every figure comes from signoff-54r, the whole sign-off run (`make signoff`) from a clean
checkout of commit ada3029, on the layout route-54r that the same run built, unless the
last column names another run. runs/runs.csv lists every run, and runs/signoff-54r.txt and
runs/signoff-54s.txt hold excerpts of the record run and the release run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in both modes | SIGNOFF PASS, lock judged, record renewed; under the release bars SIGNOFF PASS on 9e6456d, record 17 of 17 | signoff-54r; signoff-54s |
| Throughput | 1,000 words per 1,000 cycles on each stream and at egress | 1,000 | bench `workload`, signoff-54r |
| Egress latency | at most 8 cycles | 7 | bench `workload`, signoff-54r |
| Testbench | every run passes, on the RTL and the netlists | 17 of 17 items, with the model cases and edge cases among the 12 runs; gate-level runs 24 of 24 | signoff-54r |
| Testbench time | the 12 runs within the sign-off command's 40 s | **64 s** with design and bench alone on a quiet machine, measured as the 41.1 s of signoff-52d was; 50 s inside signoff-54r | signoff-54d (c759117) |
| Response latency | judged up to 8 cycles, 9 fails | the self-test of `tests/run_bench.sh` passes at 8 and fails at 9 in all three checkers | bench-54 |
| Coverage | lines and branches, by the design's own bench | 99.8% of lines, 99.8% of branches | signoff-54r |
| Mutants | 26 of 30 and 14 of 20 by the design's own bench (release bars) | 26 of 30 (86.7%) and 18 of 20 (90%) by the design's own bench alone, also under the release bars; 27 of 30 and 19 of 20 with the gate activity bench | signoff-54r; signoff-54s |
| Gate activity | every gate closed without work in its region, open with it | all 142 gates follow their rules; fails on survivors 9 and 100 (not rerun on the mended RTL, whose mutant check counts the gate bench) | `make gates`, commit 25b252c |
| Equivalence | final netlist equal to the RTL | pass, with `scan_en` at 0; the RTL check took 10 of 83,866 compare points on 20,000 random cycles instead of a proof | signoff-54r |
| Cells | about 48,000 planned | 128,180 from synthesis at NUM_ODU = 48 (the size check counts 127,950 without buffers and allows 144,000 against the 96,000 that the specification plans; the specification explains the count by unit) | signoff-54r |
| Setup, 941 ps, 5% OCV, 28 ps | slack of at least 0 in both modes at SS, TT and FF | +38.7 ps (`func`, SS, `u_ingress_p.pos_seed_valid` to `u_sel.guard_q[8]`); every mode and corner met | signoff-54r |
| Hold, 8 ps | slack of at least 0 in both modes at SS, TT and FF | +11.6 ps (`shift`, FF, `p_data[124]` to its pin register); +12.0 ps in `func` | signoff-54r |
| Slew, capacitance, fanout | Liberty's limits | every pin within them, both modes, SS, TT and FF | signoff-54r |
| `clk_core` insertion | at most 350 ps | **363.7 ps at SS**, 255.5 ps at FF (374.1 ps on release 1.2) | clock report, signoff-54r |
| `clk_core` skew | at most 80 ps | 61.8 ps at SS, 57.5 ps at FF | clock report, signoff-54r |
| Gate window, regional gates and their copies | at most 25 ps | 9.9 ps at SS, 13.8 ps at FF | clock report, signoff-54r |
| SRAM clock lead | at least 20 ps at FF (the specification's derivation) | 21.8 to 32.8 ps (estimate, typical SRAM views) | clock report, signoff-54r |
| Gated `clk_core` flops | at least 85% | 88.2% | clock report, signoff-54r |
| SLVT cells | at most 35% | 8.5% | clock report, signoff-54r |
| Gate domains | every sink within 100 um of its gate | **13 of 159 gates and copies have sinks spread further** (boxes up to 221 um) | floorplan check, signoff-54r |
| Routing | signals on M1 to M7, DRC and LVS clean | no routing violation, DRC and LVS pass | signoff-54r |
| Static IR drop | at most 3% per rail, 4 mW a bank and 1.5 mW a context SRAM | 1.85% `VDD`, 1.93% `VSS` at 119.2 mW (estimate, SRAM power assumed) | signoff-54r |
| Outline | 53% at the floorplan, about 1.4:1 | core 227.7 x 319.7 um (1.40:1), die 75,163 um2, 63.9% after routing | route-54r |
| Pin registers | beside their pins (12 um east, 20 um elsewhere) | all 503 within their limits | floorplan check, signoff-54r |
| Scan | shift through every chain | 16 chains, 27,113 flops, shift passes through every chain | scan shift, signoff-54r |
| Reset | no control output unknown after reset | passes on the RTL and the final netlist | X check, signoff-54r |
| Signals between units | at most 160 bits between two units | at most 152 | unit count, signoff-54r |
| Hand-off views | every view builds and reads back | `make handoff` with signoff-54r's extraction: HANDOFF CHECK PASS | route-54r |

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
(`make handoff`), and, on route-54r, every sign-off check and project check but the clock
report's insertion and the gate domains that cause it. The three port faults of the RTL
of dcac3d1 and the interface's far-flag bound are mended, and route-54r's SRAM clock leads
and record meet again. Every whole read of per-ODU state between units is narrowed, and
`make unit-links` holds each pair of units to 160 bits. CI runs the sign-off of sources,
bench, coverage and mutants, the layout through placement, equivalence, early sign-off,
the floorplan check and the count of bits between units.

Open, each with its figure and cause in `signoff/pending`:

- `clk_core` insertion misses at SS (363.7 ps against 350 on route-54r, 374.1 ps on
  release 1.2). The trees below the gates take up to six buffers where the budget has
  three levels, because without unit areas the gates' flops lie over large parts of the
  core. The plan's unit areas missed setup by 147 ps and would not route, because every
  exchange between areas ends in the reader's logic. Next: a register at each end of the
  exchanges between areas, then the areas.
- The floorplan check's gate domain item is open for the same reason: 13 of 159 gates and
  copies have sinks over more than 200 um on route-54r.
- The design's own bench takes 64 s of the sign-off command's 40 on a quiet machine
  (bench_time), which slows the mutant and gate-level checks and CI.
- CI took 2,036 s on the landing of commit dcac3d1, over the 20-minute aim (ci_time).
- The gate activity check cannot be part of the design's own bench, which the sign-off
  command forbids to reach inside the design, so under the release bars survivors 9 and
  102 stay survivors of the design's own bench (tb_gate_activity, mutant_survivors).
  Survivors 10 and 22 cannot change an output, 28 was not traced, and 103 wants a test
  that takes a high ODU's guarding protect copy out of multiframe.
- The new `stop_request` case covers stops by switches, not the comparator's re-centre,
  and its catch rests on the pending-switch form (tb_stop_cases).
- The copy guard keeps copies of both sides' positions, at 2.9 points of utilization,
  because the locked testbench of release 1.2 could not judge the latency of 8 that an
  exchange of one ODU a request needs. The bench now can, so the next RTL change may
  take it. The floorplan check's window for the placed design ends at 63% instead of 60%
  for that reason.
- Sign-off's RTL check took 10 of its 83,866 compare points (`u_regs.odu_word_q[24]` and
  nine more) on 20,000 random cycles instead of a proof.
- One coverage exclusion covers reachable code (a saturation after 256 realignments).
- Capture mode is neither constrained nor timed, and no test pattern beyond the shift
  check exists. The SRAMs have typical views and no layout, so every figure at their pins
  is an estimate and the GDS holds them as empty cells.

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
machine (15 cores) the whole command took 61 min from an empty `build/` for signoff-54r.

The test command, which `.ci/run` runs:

    make test

It runs `scripts/test.sh`: `signoff run signoff/sncp.toml --only lock,design,bench,coverage,mutants`,
the layout through detailed placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro, an unconnected supply or a placement
that will not route), equivalence of the placed netlist with the RTL, `signoff run --early`
on the placed layout, the floorplan check with its failing case, and the count of bits
between units on the synthesized netlist, with independent parts side by side. CI ran it
in 2,036 s on the landing of commit dcac3d1, over the 20-minute aim, because the mutant
check repeats the bench's runs, which have grown to 64 s of CPU (ci_time, bench_time).
It took 906 s at commit d345e1c.
