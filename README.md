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

The picture shows the final layout of route-51r, the release layout of 1.2: the eight
banks across the middle and the two context SRAMs at the west end (pale boxes with their
names), the working ingress (green), the protect ingress (yellow), the comparator and
arbiter (cyan), the selector (magenta), the bank controllers (red), the register file and
port (dark green) and the clock trunk with its regional gates (blue).

The block is **not signed off**. Commit fea10cb mends eight faults that release 1.2
showed at its ports (run record "Faults at the ports of release 1.2"): the reader stops
while a copy that guards it is out of service and starts again only over words that the
selected copy wrote, a switch or re-centre stops the reader instead of loading it on
unwritten words, a pending switch ends with a hit once the pair is no longer hitless, a
pair is hitless only after three equal signature comparisons in a row, one wrong MFAS ends
multiframe, a write-back that turns the lead restarts the distance excess, the register
port answers an access that meets a core reset within its 64 cycles, and
`eg_rsp_empty` is low without a response. Each fault has a test in the design's own bench
that fails on the RTL before (commit f30d9fb). Later commits change only documents and
records.

The layout route-53r and its sign-off run signoff-53r come from one
`make signoff SIGNOFF_ARGS=--release` on a clean checkout of commit fea10cb with the
locked limits beside it. It ended **SIGNOFF FAIL**: 28 checks passed and one failed, the record check, because runs/signoff.csv still holds release 1.2's figures and the mended RTL grew the cell area from 22,870 to 23,621 um2 and the wire length from 1.58 to 1.74 m (renewing the record needs a run with `--record`, which was not made). Under the release bars the design's own bench passed 17 of 17 items, gate-level runs 24 of 24, and the mutant check passed with 26 of 30 and 18 of 20. Setup slack is +14.8 ps (`func`, SS, `eg_req_slot[2]` to `u_sel.s1_slot[2]`) and hold +15.3 ps (`shift`, FF). The project's clock report on the same database fails the `clk_core` insertion, 411.6 ps at SS against 350 (374.1 ps on release 1.2), and the SRAM clock lead at FF of banks 2 and 4 (15.1 and 15.0 ps against 20); skew (67.0 and 60.1 ps) and the gate window (19.1 and 15.4 ps) pass. Scan shift and the floorplan check pass. The figures in the table below are release 1.2's unless a row names signoff-53r.

Release 1.2 narrows every read of another unit's per-ODU state to one ODU a cycle (run
record "Signals between units") and rebuilds the clock below the pin: the root mux is an
AO22 that the pin drives without a port buffer, unit gates have copies in every region
with 200 of their flops, unit and bank gates have far copies for flops more than 100 um
from the other copies, and balancing takes back a delay cell that overshoots (run record
"Root mux, copies and balancing on the narrowed RTL"). What still limits insertion is the
trees below the gates, which take up to 155.7 ps over four to six buffers because without
unit areas the gates' flops lie over large parts of the core.

## Targets and results

Every figure comes from signoff-51r, the whole sign-off run (`make signoff`) from a clean
checkout of commit a03bc69, on the layout route-51r that the same run built, unless the
last column names another run. runs/runs.csv lists every run, and runs/signoff-51r.txt
holds excerpts of its reports.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in both modes | SIGNOFF PASS, lock judged, on release 1.2; under the release bars, **SIGNOFF FAIL** on f3b1706 (mutants only) | signoff-51r; signoff-52r |
| Throughput | 1,000 words per 1,000 cycles on each stream and at egress | 1,000 | bench `workload`, signoff-51r |
| Egress latency | at most 8 cycles | 7 | bench `workload`, signoff-51r |
| Testbench | every run passes, on the RTL and the netlists | 17 of 17 items, with the model cases and edge cases among the 12 runs; gate-level runs 24 of 24 | signoff-52r (f3b1706) |
| Testbench time | the 12 runs within the sign-off command's 40 s | **41.1 s** on a quiet machine (50 s in signoff-52r, loaded) | signoff-52d (f3b1706) |
| Response latency | judged up to 8 cycles, 9 fails | the self-test of `tests/run_bench.sh` passes at 8 and fails at 9 in all three checkers | bench-52 record |
| Coverage | lines and branches, by the design's own bench | 100% of lines, 99.9% of branches | signoff-52r (f3b1706) |
| Mutants | 26 of 30 and 14 of 20 by the design's own bench (release bars) | **25 of 30** (83.3%), 19 of 20 in f3b1706; 26 of 30 (86.7%) and 19 of 20 on d345e1c, by the design's own bench alone; 27 of 30 with the gate activity bench | signoff-52r; CI on d345e1c |
| Gate activity | every gate closed without work in its region, open with it | all 142 gates follow their rules; fails on survivors 9 and 100 | `make gates`, commit 25b252c |
| Equivalence | final netlist equal to the RTL | pass, with `scan_en` at 0; the RTL check took 10 of 83,077 compare points on 20,000 random cycles instead of a proof | signoff-51r |
| Cells | about 48,000 planned | 126,319 from synthesis at NUM_ODU = 48 (the size check allows 144,000 against the 96,000 that the specification plans; the specification explains the count by unit) | signoff-51r |
| Setup, 941 ps, 5% OCV, 28 ps | slack of at least 0 in both modes at SS, TT and FF | +31.2 ps (`func`, SS, `eg_req_slot[6]` to `u_sel.s1_slot[6]`); every mode and corner met | signoff-51r |
| Hold, 8 ps | slack of at least 0 in both modes at SS, TT and FF | +15.4 ps (`shift`, FF); +16.6 ps in `func` | signoff-51r |
| Slew, capacitance, fanout | Liberty's limits | every pin within them, both modes, SS, TT and FF | signoff-51r |
| `clk_core` insertion | at most 350 ps | **374.1 ps at SS**, 256.1 ps at FF | clock report, signoff-51r |
| `clk_core` skew | at most 80 ps | 73.5 ps at SS, 55.5 ps at FF | clock report, signoff-51r |
| Gate window, regional gates and their copies | at most 25 ps | 19.4 ps at SS, 18.5 ps at FF | clock report, signoff-51r |
| SRAM clock lead | at least 20 ps at FF (the specification's derivation) | 23.1 to 37.3 ps (estimate, typical SRAM views) | clock report, signoff-51r |
| Gated `clk_core` flops | at least 85% | 88.5% | clock report, signoff-51r |
| SLVT cells | at most 35% | 9.1% | clock report, signoff-51r |
| Gate domains | every sink within 100 um of its gate | **13 of 163 gates and copies have sinks spread further** (boxes up to 263 um) | floorplan check, signoff-51r |
| Routing | signals on M1 to M7, DRC and LVS clean | no routing violation, DRC and LVS pass | signoff-51r |
| Static IR drop | at most 3% per rail, 4 mW a bank and 1.5 mW a context SRAM | 1.85% `VDD`, 1.93% `VSS` at 119 mW (estimate, SRAM power assumed) | signoff-51r |
| Outline | 53% at the floorplan, about 1.4:1 | core 227.7 x 319.7 um (1.40:1), die 75,163 um2, 63.5% after routing | route-51r |
| Pin registers | beside their pins (12 um east, 20 um elsewhere) | all 503 within their limits | floorplan check, signoff-51r |
| Scan | shift through every chain | 16 chains, 26,850 flops, shift passes through every chain | scan shift, signoff-51r |
| Reset | no control output unknown after reset | passes on the RTL and the final netlist | X check, signoff-51r |
| Signals between units | at most 160 bits between two units | at most 152 | unit count, signoff-51r |
| Hand-off views | every view builds and reads back | `make handoff` with signoff-51r's extraction: HANDOFF CHECK PASS | route-51r |

The SRAMs have typical views only, so every figure at their pins rests on those views,
derated by 10% at every corner.

## What is closed and what is open

Closed: the specification, interface, integration notes and review table (doc/), the
Murphi models, the RTL at full size, the testbench with its reference model, which runs
the model counterexamples and the port-level edge cases as its own tests and judges every
response against a history of 16 requests (a latency of 8 passes, 9 fails), the gate
activity bench, the constraints of both modes, synthesis, floorplan, pins and every port's register beside its
pin, power grid, scan, placement, the clock trunk and trees, routing, the ECO stage and the
GDS (`make final`), the hand-off views and their read-back check (`make handoff`), and, on
release 1.2, every sign-off check and project check but the clock report's insertion and
the gate domains that cause it. Every whole read of per-ODU state between units is
narrowed, and `make unit-links` holds each pair of units to 160 bits. CI runs the sign-off
of sources, bench, coverage and mutants, the layout through placement, equivalence, early
sign-off, the floorplan check and the count of bits between units.

Open, each with its figure and cause in `signoff/pending`:

- `clk_core` insertion misses at SS (374.1 ps against 350 on release 1.2). The trees below
  the gates take four to six buffers where the budget has three levels, because without
  unit areas the gates' flops lie over large parts of the core. The plan's unit areas
  missed setup by 147 ps and would not route, because every exchange between areas ends
  in the reader's logic. Next: a register at each end of the exchanges between areas, then
  the areas.
- The floorplan check's gate domain item is open for the same reason: 13 of 163 gates and
  copies have sinks over more than 200 um on route-51r.
- Under the release bars, commit f3b1706 failed the mutant check (25 of 30, signoff-52r),
  because a shorter wait of its bench lost mutant 31. Commit d345e1c restores the catch
  and meets the bars in CI's count, but the whole release run was not repeated on it.
- The design's own bench takes 41.1 s of the sign-off command's 40 (bench_time).
- The gate activity check cannot be part of the design's own bench, which the sign-off
  command forbids to reach inside the design, so under the release bars survivors 9 and
  100 stay survivors (tb_gate_activity, mutant_survivors). Survivors 10, 22 and 27 cannot
  change an output.
- The copy guard keeps copies of both sides' positions, at 2.9 points of utilization,
  because the locked testbench of release 1.2 could not judge the latency of 8 that an
  exchange of one ODU a request needs. The bench now can, so the next RTL change may
  take it. The floorplan check's window for the placed design ends at 63% instead of 60%
  for that reason.
- Sign-off's RTL check took 10 of its 83,077 compare points (`u_regs.odu_word_q[24]` and
  nine more) on 20,000 random cycles instead of a proof, on release 1.2 as on route-51a.
- One coverage exclusion covers reachable code (a saturation after 256 realignments).
- CI time: the test command took 875 s from a clean clone at commit 9540f53, 325 s under
  the 20-minute aim, against 1,188 s for the same RTL at commit 1865fb5 on a busier
  machine, so its margin depends on the machine (ci_time).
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
runs/signoff.csv, against which the record check compares later runs. On this machine (15 cores)
the whole command took 52 min from an empty `build/` for signoff-51r, about 47 min of it in
the sign-off run and most of that in the audit of the timing exceptions.

The test command, which `.ci/run` runs:

    make test

It runs `scripts/test.sh`: `signoff run signoff/sncp.toml --only lock,design,bench,coverage,mutants`,
the layout through detailed placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro, an unconnected supply or a placement
that will not route), equivalence of the placed netlist with the RTL, `signoff run --early`
on the placed layout, the floorplan check with its failing case, and the count of bits
between units on the synthesized netlist, with independent parts side by side. It took
906 s from a clean clone with an empty HOME at commit d345e1c, with the locked limits
beside the clone, 294 s under the 20-minute aim (7 of 7 steps passed).
