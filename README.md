# Whirligig-WLEQ

Whirligig-WLEQ is a widely linear adaptive 4x4 real equalizer slice for a 400ZR
coherent DSP, built on ASAP7 without SLVT cells for 831.16 MHz at the SS corner.
Each core clock it takes a 288-bit window of T/2 samples, puts out four symbols
per polarization, and adapts its 80 taps by constant modulus, radius-directed or
decision-directed errors. Eight hardened copies of `wleq_partition` (a filter
row, its error and gradient units and a 256x128 history SRAM) sit under
`wleq_slice`, which distributes the windows, sums the gradients, keeps the taps
and holds an AHB-Lite register slave on its own fabric clock.

![wleq_slice after routing](runs/images/wleq_slice_final.png)

The design is **signed off at both levels**. Run F16 (`runs/closure.rst`) is
`make signoff` of commit 69b5112, with the RTL that holds a write's request until
its 4th data-phase edge, on a copy of F15's build folder: the partition's stages
were up to date, and the top was built again from synthesis. It gave **SIGNOFF
PASS** for `wleq_partition` (29 checks, record compared) and `wleq_slice` (30
checks), met flat timing across both levels (`scripts/flat_timing.tcl`) in both
modes at SS and FF, and passed every project script (`signoff: 20 passed, 0
failed`). The top's figures were recorded from F16's layout by `signoff run
--record` beside that run, so the top's record check in it compared against
F16's own figures. `signoff run --release` then gave SIGNOFF PASS at both levels
(29 and 30 checks). The top's setup margin is +4.6 ps at SS and its hold margin
+5.9 ps at FF; flat hold is +7.0 ps at FF.

Run F15 (commit 21c77e8) signed off both levels on the RTL before that change,
and F14 (commit f086014) on the RTL before the fabric reset's retiming; their
layouts no longer stand. Earlier runs each missed by one item: F13 (commit 8c4bdbf) failed the top's
setup by 4.6 ps on `scan_in[19]`, which the flow's ECO had timed from another
reference register than sign-off's (fixed in a5f89b0: the ECO rounds and the
final stage read the SDC again once the extracted parasitics stand); F12 failed
the top's clock check on one port register put late by the clock tree stage
(fixed in 8c4bdbf); F10 signed off both levels and missed flat timing by 1.4 ps
of setup and 4.8 ps of hold (closed by the margins of e453c5d).

The RTL is **frozen** (see the specification, RTL freeze). A later RTL change
needs a reason from a report, a review or a failing test. The three made since
the freeze name run F3's setup report, the fabric reset's untimed paths into
the AHB slave (commit f45c794), and the write data that a bus master in reset
clears, which that retiming let the slave send to the core (commit 76875fa). The frozen outlines are 98 x 90 um for
the partition and 464.16 x 242.16 um for the top (1.92:1, 112,401 um2).

## Targets and results

Every figure comes from run F16, `make signoff` of commit 69b5112
(`runs/closure.rst`), unless another run is named.
Timing is sign-off's, with extracted parasitics and 5% OCV.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, core clock 1.203 ns | WNS >= 0 | partition +27.5 ps; top +4.6 ps from `u_tap_engine_x.step_shift[3]` into a tap accumulator (F15: +2.6 ps) | F16 |
| Hold at SS and FF | >= 0 | partition +6.4 ps; top +5.9 ps, `func` and `shift` (F15: +9.4 ps, F12: +0.6 ps) | F16 |
| Shift mode at 100 MHz | setup and hold met | partition met (setup +4,474.5 ps); top setup +3,807.4 ps, hold as above | F16 |
| Fabric clock 2.5 ns, AHB in and out 1.25 ns | met | met | F16 |
| Clock slew at TT | at most 60 ps | partition 42.4 ps, top 28.3 ps (F10: 58.0 ps); the partitions' clock pins, which sign-off does not judge, held to 30 ps by the flow (F8: up to 191 ps at SS) | F16 |
| Port registers' clock arrival | within 5% of the period (60.2 ps) of the mean, every corner | 42.6 ps at worst (F12: 91.0 ps, failed) | F16 |
| Symbols per polarization per cycle | 4 | 4.000 | bench `workload`, RTL, F5, F8, F10, F13, F14, F15 and F16 netlists |
| Sample in to symbol out | at most 11 cycles | 10 | bench `workload`, RTL, F5, F8, F10, F13, F14, F15 and F16 netlists |
| CMA adaptation loop | at most 12 cycles | 11 to the last part in all eight partitions (9 and 10 for parts 0 and 1) | bench `workload`, RTL, F5, F8, F10, F13, F14, F15 and F16 netlists |
| SLVT instances | 0 | 0 in both final netlists and GDS | `scripts/count_vt.py`, F16 |
| RVT share of cells | at least 30% | partition 81.8%, top 75.7% of the final netlists (80.5% of the whole GDS) | `scripts/count_vt.py`, F16 |
| Static IR drop | 0.5% partition, 2.0% top | partition 0.18%, top 0.92% | F16 |
| Power at the workload (TT) | reported | partition 13.19 mW, whole slice 120.7 mW (SRAM from its typical model, an estimate) | F16 |
| DRC, LVS | clean | 0 violations, LVS passes, at both levels | F16 |
| Die area | 8,820 um2 partition, 112,401 um2 top | 8,820 um2 (98 x 90 um), 112,401 um2 (464.16 x 242.16 um) | F16 |
| Partition utilization | 54% at RTL freeze | 57.5% routed | F16 |
| Spine routing (review R1) | no overflow | 0 at global route | F16 |
| Cells | about 214,000 | 252,130 placed (8 x 24,922 + 52,754) | F16 |
| Top's own cells | 42,000 at synthesis | 37,485 logic cells | sign-off `size`, F16 |
| Scan chains | every chain flushed | 4 in the partition and 45 through the whole top, all passing | `make scan-partition`, `scan-slice`, F16 |
| Flat timing across both levels | setup and hold met | met: `func` setup +4.6 ps at SS, hold +7.0 ps at FF; `shift` hold +10.1 ps at FF, setup +4,175.8 ps at SS | `scripts/flat_timing.tcl`, F16 |

## Threshold voltages

`scripts/count_vt.py` counts every standard cell by Vt, with tap, fill and decap
cells apart, in each level's final netlist and GDS. The RVT share is taken over
the standard cells alone, against the floor of 30%. Run F16:

| Level and source | RVT | LVT | SLVT | Standard cells | RVT share | Tap | Fill | Decap |
|---|---|---|---|---|---|---|---|---|
| `wleq_partition` final netlist | 20,384 | 4,538 | 0 | 24,922 | 81.8% | not written | not written | not written |
| `wleq_partition` GDS | 20,384 | 4,538 | 0 | 24,922 | 81.8% | 1,141 | 13,207 | 15,631 |
| `wleq_slice` final netlist (own cells) | 39,949 | 12,805 | 0 | 52,754 | 75.7% | not written | not written | not written |
| `wleq_slice` GDS (own cells and eight partitions) | 203,021 | 49,109 | 0 | 252,130 | 80.5% | 18,238 | 137,904 | 233,323 |

The flow writes its netlists without physical cells, so only the GDS counts
them. The slice's GDS holds its own cells and eight times the partition's.

## Latency and throughput by run

The bench's `workload` run prints the three figures below. Sign-off's gate
simulation runs it on each level's final netlist (the other level as RTL), with
the ASAP7 cell models it writes from Liberty and no delays, from three random
starts and from all ones. Every start gave the same figures.

| Figure | RTL | Partition netlist, top RTL | Top netlist, partition RTL |
|---|---|---|---|
| Symbols per polarization per cycle | 4.000 | 4.000 | 4.000 |
| Sample in to symbol out | 10 cycles | 10 cycles | 10 cycles |
| CMA loop to the last part in all eight partitions | 11 cycles | 11 cycles | 11 cycles |

All three columns are from run F5 (`signoff run` at both levels, bench and
gatesim checks); the sign-offs of runs F8, F15 and F16 gave the same figures at both levels. The figures were also taken on F3's netlists with all nine
netlists joined, which sign-off does not do, and were the same (4.000, 10, 11).

## Closed and open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
the review table (`doc/design_review.rst`, R1 to R16); the reference model and
its twelve test cases; the RTL of both levels, frozen; the testbench, which
passes every run against the model with AHB protocol checks; coverage and
mutants at both levels, in CI; the four-state reset run; the scan shift
simulation of both levels; the flow from RTL to GDS at both levels with its ECO
stage; the sign-off of both levels with flat timing met in one run (F16, on
F15's partition, which F15 built on an empty build folder), with the partition's
figures in `runs/signoff.csv` recorded from F14 (F16's partition matches all 17
of them) and the top's from F16; and at the
top every class that F3 missed (setup, `func` hold, clock slew, slew, port
buffers at the AHB ports, IR drop, flat timing), with the `scan_out` slew pins
of F6 and F7.
The partition's hold cells are explained and cut from 2,836 to about 1,000
(`runs/hold-buffers.rst`).

Open (none is a sign-off item, and there is no `signoff/pending`):

* The top's setup margin is small: +4.6 ps at SS in F16, from
  `u_tap_engine_x.step_shift[3]` into a tap accumulator, where the flow's final
  stage read the same. In F15 the two disagreed by 2.4 ps on `scan_in[19]` into
  `u_part_y0` (flow +5.0 ps, sign-off +2.6 ps), and that cause has not been
  traced. An ECO round repairs setup to a margin of 5 ps and runs only while
  something is negative, so a later change anywhere in the top will likely need
  its rounds again.
* The ECO's detailed route can stop on a pin without access (DRT-1231): once
  in F16's round 1, twice in F15's round 1 and once in its round 2. Each retry
  reroutes the nets of the pins named so far, and the list starts empty in every
  round. A round now has five attempts (three up to F15), so a sixth such stop
  in one round would end the run.
* The top's hold margin varies from run to run: F12's sign-off read +0.6 ps at
  FF after one ECO round, F13's and F14's +10.0 ps after two, F15's +9.4 ps and
  F16's +5.9 ps. Every repair at the top aims for 10 ps, but the ECO's rerouted
  wires can read worse than its estimate (F16's round 2 estimated +10.0 ps and
  its routed result read +5.9 ps), and the stage stops once nothing is negative.
* Fixed and read in F12 to F16: the register clock slew at the top. A register
  hung directly on a branch net of the tree (F10's
  `u_core_regs.u_request_sync.stable`, 58.0 ps at TT against 60) now gets a
  buffer of its own: 37.6 ps at TT in F12, 35.3 ps in F13 and F14, 37.7 ps in F15
  and 28.3 ps in F16. The ECO stage now
  upsizes the driver of any net still within 10% of a slew or capacitance limit
  on the extracted parasitics, which E2's two slew pins needed (probe U1);
  none of the rounds from F12 to F15 had one to upsize, and F16's round 2
  upsized two buffers.
* Weaknesses found and left: the partitions' data inputs see edges up to
  62.5 ps at SS in F10 (726 of 4,312 over the views' 30 ps;
  `scripts/block_input_slew.tcl`, a report that judges nothing), which only flat
  timing reads; the margin on the partitions' clock pins is one figure for every
  input, and over-margins most of them; the partitions' registers are clocked
  about 95 ps before the top's at FF, so every partition-to-top path needs hold
  cells at the top; and the placement stage ends with a fabric path about 200 ps
  short (F9 -207.3 ps, F10 -206.2 ps), because global placement leaves cells
  over the south partitions that legalization moves up to 50 um into the
  channels after the stage's setup repair (the clock tree stage's repair
  recovers it; probe L1 in `runs/closure.rst`).
* The bench cannot show the fabric reset hazard that f45c794 removes, since in a
  simulation without delays every flip-flop sees the reset on the same edge.
  The `reset_fabric` case that drops `fabric_rst_n` 40 ps before a write's
  request edge fails on that earlier RTL through the documented timing, not
  through a corrupted register. Likewise the bench's master changes `hwdata` by
  whole cycles, so the race between the master's clear and the slave's sample of
  the pin around one edge, which 76875fa's extra edge covers, is argued, not
  simulated. The case that clears `hwdata` at the fall does fail on the RTL
  before 76875fa, with `CTRL`, a radius and a tap read back as zero after falls
  in the address-phase and 1st data-phase cycles.
* No run has the previous access's acknowledge still seen high at the 4th
  data-phase edge of a core access, since with the rated clocks it is always
  low by then, so the request's wait for it at that edge is not exercised.

Survivors of the mutant runs are argued equivalent in `runs/full-pass.rst`.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its flow, RTL, constraints and sign-off
configurations are those of commit 4115683, on which run F5 ran `make signoff`
from a clean checkout, and it adds the records of that run
(`runs/closure.rst`, `runs/release-1.0.rst`), the partition's figures
recorded from it, and a correction to the output guard of `scripts/handoff.py`,
which had stopped F5's hand-off step. F5's hand-off was then assembled with the
corrected script, and every check passed.

* Signed off: `wleq_partition`, SIGNOFF PASS in `func` and `shift` mode, with
  `--release` as well.
* Not signed off: `wleq_slice`, for the `test_mode` port buffer and its
  `shift`-mode hold miss of 35.7 ps, and its record; and flat timing, with
  -44.3 ps of setup and -2.4 ps of hold (see above).
* Known limits: the SRAM (`fakeram_256x128`) has a typical-only timing model and
  no layout, so its timing carries sign-off's 10% derate, and power, IR drop and
  every figure that rests on it are estimates. The hand-off views are built by
  `make handoff` from the routed databases and are not committed.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off, which
nobody here edits or wraps), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Nothing else is installed by the project.

    make all          # both levels to GDS, with the partition's views from its routed database
    make signoff      # make all, sign-off at both levels and the own scripts (hours)
    make ci           # the test command: what CI runs, about 15 minutes on 8 cores
    make pictures     # cells by unit, the top's routed track usage and IR drop, under runs/images
    make scan-partition scan-slice  # scan shift simulation of the routed netlists
    make handoff      # views, layouts, netlists, parasitics, constraints and Vt counts in build/handoff
    make test-handoff # the hand-off's checks, each failing once on a bad input
    python3 model/gen_cases.py    # regenerate tests/cases from the model

CI runs `.ci/run`, which calls `make ci`: the model's own checks, the cases
against their generator, the four-state reset run, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the scan shift simulation of
the placed partition with its two bad inputs, the partition through placement with
the flow's checks (unconstrained endpoints, unmatched constraints, illegal
macros, unconnected supplies, each shown failing once on a bad input),
`scripts/check_floorplan.tcl`, the Vt count, and `signoff run --early` at both
levels.

`make handoff` collects both levels' views, layouts, netlists, parasitics,
constraints and Vt counts into `build/handoff`, with a `MANIFEST` of SHA-256
sums, the commit and each level's sign-off verdict. It fails if the partition's
LEF or Liberty differ from the files the top's sign-off read, or if the top's GDS
does not hold eight partitions and eight SRAMs. To assemble from a build that
make did not stamp, run `scripts/handoff.py assemble BUILD OUT --run NAME`
directly. The chip team's notes are in `doc/integration.rst`.

Build results go to `build/`, which a developer may link to a folder outside the
checkout. Each flow stage saves its database and is redone only when the content
of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `wleq_pkg.sv` holds `TAPS` |
| `model/` | reference model and the case generator |
| `tb/`, `tests/` | testbench, generated cases, the reset run and bad inputs for the flow's checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one for each stage, and each level's settings |
| `scripts/` | platform set-up without SLVT, Vt count, floorplan check, reset run, CI |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface description, review table, integration notes |
| `runs/` | table of runs, run records and pictures |
