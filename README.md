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

The picture shows the final layout of route-48r: the eight banks across the middle and
the two context SRAMs at the west end (pale boxes with their names), the working ingress
(green), the protect ingress (yellow), the comparator and arbiter (cyan), the selector
(magenta), the bank controllers (red), the register file and port (dark green) and the
clock trunk with its regional gates (blue).

The block is **not signed off**. The closing layout, route-48r, was built and signed
by one `make signoff` from a clean checkout of commit 8db96e5. Its sign-off run,
signoff-48r, ended **SIGNOFF PASS** in both modes at SS, TT and FF. The project's own
clock report on the same routed database fails, because the `clk_core` tree misses the
specification's insertion (483.5 ps at SS against 350) and skew (92.6 ps at SS and
85.4 ps at FF against 80). Every other target is met. Both misses stand in
`signoff/pending` with their best figures and causes, after the attempts that
runs/ records.

## Targets and results

Every figure comes from signoff-48r, the whole sign-off run (`make signoff`) from a
clean checkout of commit 8db96e5, on the layout route-48r that the same run built, unless
the last column names another run. runs/runs.csv lists every run, and runs/signoff-48r.txt
holds excerpts of its reports.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in both modes | SIGNOFF PASS | signoff-48r |
| Throughput | 1,000 words per 1,000 cycles on each stream and at egress | 1,000 | bench `workload`, signoff-48r |
| Egress latency | at most 8 cycles | 7 | bench `workload`, signoff-48r |
| Testbench | every run passes, on the RTL and the netlists | 17 of 17 items; gate-level runs 24 of 24 | signoff-48r |
| Coverage | lines and branches | 100% of lines, 99.9% of branches | signoff-48r |
| Mutants | caught by the bench | 27 of 30 (90.0%), 19 of 20 in control logic (95.0%) | signoff-48r |
| Equivalence | final netlist equal to the RTL | pass, with `scan_en` at 0 | signoff-48r |
| Cells | about 48,000 planned | 112,177 from synthesis at NUM_ODU = 48 (the size check allows 144,000 against the 96,000 that the specification plans; the specification explains the count by unit) | signoff-48r |
| Setup, 941 ps, 5% OCV, 28 ps | slack of at least 0 in both modes at SS, TT and FF | +18.9 ps (`func`, SS, `eg_req_slot[2]`); every mode and corner met | signoff-48r |
| Hold, 8 ps | slack of at least 0 in both modes at SS, TT and FF | +19.5 ps (FF, both modes) | signoff-48r |
| Slew, capacitance, fanout | Liberty's limits | every pin within them, both modes, SS, TT and FF | signoff-48r |
| `clk_core` insertion | at most 350 ps | **483.5 ps at SS**, 335.0 ps at FF (best layout, route-48k: 434.3 and 300.5 ps) | clock report, signoff-48r |
| `clk_core` skew | at most 80 ps | **92.6 ps at SS, 85.4 ps at FF** (route-48k: 89.5 and 68.9 ps) | clock report, signoff-48r |
| Gate window, twelve regional gates | at most 25 ps | 21.1 ps at SS, 18.2 ps at FF | clock report, signoff-48r |
| SRAM clock lead at FF | at least 30 ps | 31.1 to 55.1 ps (estimate, typical SRAM views) | clock report, signoff-48r |
| Gated `clk_core` flops | at least 85% | 88.8% | clock report, signoff-48r |
| SLVT cells | at most 35% | 10.1% | clock report, signoff-48r |
| Routing | signals on M1 to M7, DRC and LVS clean | no routing violation, DRC and LVS pass | signoff-48r |
| Static IR drop | at most 3% per rail, 4 mW a bank and 1.5 mW a context SRAM | 1.83% `VDD`, 1.92% `VSS` at 116 mW (estimate, SRAM power assumed) | signoff-48r |
| Outline | 53% at the floorplan, about 1.4:1 | core 227.7 x 319.7 um (1.40:1), die 75,163 um2, 54.2% at the floorplan, 61.6% after routing | route-48r |
| Scan | shift through every chain | 16 chains, 24,030 flops, shift passes through every chain | scan shift, signoff-48r |
| Reset | no control output unknown after reset | passes on the RTL and the final netlist | X check, signoff-48r |
| Hand-off views | every view builds and reads back | `make handoff`: HANDOFF CHECK PASS | route-48r |

The SRAMs have typical views only, so every figure at their pins rests on those views,
derated by 10% at every corner.

## What is closed and what is open

Closed: the specification, interface, integration notes and review table (doc/), the
Murphi models, the RTL at full size, the testbench with its reference model, the bench of
the model cases and the gate activity run (`make gates`), the constraints of both modes,
synthesis, floorplan, pins and pin registers, power grid, scan, placement, the clock
trunk and trees, routing, the ECO stage and the GDS (`make final`), the hand-off views
and their read-back check (`make handoff`), and every sign-off check and project check
but the clock report's two figures. CI runs the sign-off of sources, bench, coverage and
mutants, the layout through placement, equivalence, early sign-off and the floorplan
check.

Open, each with its figure and cause in `signoff/pending`:

- `clk_core` insertion and skew miss at SS (and skew at FF). The trunk reaches the gates
  at 194 to 215 ps at SS, within the 25 ps window, but the trees below the ingress gates
  take up to 226 ps, since those units' flops spread over the core, and the balancing
  delay cells hold every other tree back to them. In route-48r the latest flops are the
  protect ingress unit's position counts, which the placer pulls into the east strip
  towards the selector that reads them. Three attempts (a planned trunk, a non-default
  rule, a three-stage trunk with gates in channels and gate copies) brought insertion
  from 483 to 434 ps on route-48k, and a floorplan with a clock channel down the middle
  was rejected on review.
- The pin registers that their pin reaches through a gate are placed with the rest:
  `w_valid`'s register stands 140 um from its pin. Timing and slew are met.
- Four mutants survive (27 of 30 and 19 of 20 are caught). One changes only when the
  protect ingress clock runs, which the gate activity bench does catch, and one is a
  context word bit that the RTL writes but no longer reads.
- One coverage exclusion covers reachable code (a saturation after 256 realignments),
  and boundary powers 3 and 5 are accepted but not simulated.
- CI took 1,197 s at commit b6eb83a, 3 s inside the 20-minute aim, and 1,205 s and
  1,351 s on a more heavily loaded machine.
- Capture mode is neither constrained nor timed, and no test pattern beyond the shift
  check exists. The SRAMs have typical views and no layout, so every figure at their pins
  is an estimate and the GDS holds them as empty cells.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its design files (RTL, constraints, flow,
tools and sign-off configuration) are those of commit 8db96e5, from which route-48r and
signoff-48r were built, and every figure above comes from that run. Later commits up to
the tag change only the documents, the records in runs/, the pending list and the
generator of the specification's clock tables.

It hands over the RTL, the constraints of both modes, the scripts that rebuild the layout
from a clean checkout, and the views that `make handoff` builds from it: GDS, LEF
abstract, Liberty at SS, TT and FF, the final netlist, SPEF of each corner and the
stand-alone SDC of each mode and corner (doc/integration.rst). The read-back check of
those views passed on route-48r.

It is released **not signed off**. The `clk_core` insertion (483.5 ps at SS against
350) and skew (92.6 ps at SS and 85.4 ps at FF against 80) stay listed as misses, caused
by trees of up to 226 ps below the ingress gates, whose flops spread over the core. The
chip must balance its tree to the insertion of the Liberty models.

The release run, signoff-48s, is `make signoff` from a clean checkout of the tagged
commit. It rebuilt the layout of route-48r exactly and ended SIGNOFF PASS, its record
check finding every figure equal to runs/signoff.csv. Every figure of the table above is
the same in both runs, and the project's clock report fails insertion and skew in both
(runs/signoff-48s.txt).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sncp.sv` is the top |
| `tb/`, `tests/` | the top-level testbench and reference model, the bench of the model cases, test inputs and failing cases in `tests/cases/` |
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
    make bench          # every testbench run
    make gates          # clock-gate activity with one ODU provisioned, and its failing cases
    make model          # the Murphi models (needs the rumur package)
    make signoff        # GDS, the whole sign-off run, then the project's checks on the layout
    make handoff        # hand-off views into build/handoff, then their read-back check
    make floorplan-picture   # the picture above, from the final layout

`make signoff` runs `signoff run signoff/sncp.toml` (every check, both modes, SS, TT and
FF), then the project's own checks on the routed database: the clock report at SS and FF
with sign-off's extraction (gate arrivals and window, insertion, skew, SRAM clock lead,
gated share, SLVT share, utilization), the reset X check on the RTL and the final
netlist, the scan shift simulation through all 16 chains and the floorplan check. It
fails if any of them fails. `make signoff SIGNOFF_ARGS=--record` also renews
runs/signoff.csv, against which the record check compares later runs. On this machine (15 cores) the flow takes about 21 minutes from an empty `build/` and the sign-off run 2 h 44 min, most of it in the audit of the timing exceptions.

The test command, which `.ci/run` runs:

    make test

It runs `scripts/test.sh`: `signoff run signoff/sncp.toml --only lock,design,bench,coverage,mutants`,
the layout through detailed placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro, an unconnected supply or a placement
that will not route), equivalence of the placed netlist with the RTL, `signoff run --early`
on the placed layout, and the floorplan check with its failing case, with independent
parts side by side. It took 1,197 s from a clean clone with an empty HOME at commit b6eb83a, with two other
timing runs beside it.
