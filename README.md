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

The design is **not signed off as a whole**: no single run has yet given
sign-off at both levels with flat timing met. Run F10 (`runs/closure.rst`), one
`make signoff` from a clean checkout of commit 9a74c2b with an empty build
folder, gave **SIGNOFF PASS** for `wleq_partition` (29 checks, the lock
compared), and `wleq_slice` passed every check but its record, since its wire
had grown 2.4% over the figure recorded from F8. `signoff run --record` on F10's
layout then gave **SIGNOFF PASS wleq_slice** (29 checks; setup +1.1 ps, hold
+5.9 ps), and `runs/signoff.csv` holds those figures. Flat timing
(`scripts/flat_timing.tcl`) missed in `func` mode, by 1.4 ps of setup at SS and
4.8 ps of hold at FF: the margin that the top carries for the partitions'
internal variation was short on one input, and the partitions' views read an
output 11.4 ps late at FF. The top's constraints now carry both (commit e453c5d);
trial E2 ran the ECO stage of those constraints on F10's routed top and
met flat timing in both modes, with two pins left over the slew limit
(`runs/closure.rst`, Run F10), and run F11, a clean `make signoff` of
e453c5d, was stopped during the top's detailed
route (global route -36.1 ps, no overflow). Flat timing stands in
`signoff/pending` until one run gives both. Earlier runs: F8 signed off both levels and missed flat timing by 4.5 ps
of setup; F9 met flat timing and failed sign-off on two faults fixed before F10.

The RTL is **frozen** (see the specification, RTL freeze). A later RTL change
needs a reason from a report, a review or a failing test, and the one made since
the freeze names run F3's setup report. The frozen outlines are 98 x 90 um for
the partition and 464.16 x 242.16 um for the top (1.92:1, 112,401 um2).

## Targets and results

Every figure comes from run F10, one `make signoff` from a clean checkout of
commit 9a74c2b with an empty build folder (`runs/closure.rst`), unless another
run is named. Timing is sign-off's, with extracted parasitics and 5% OCV.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, core clock 1.203 ns | WNS >= 0 | partition +27.5 ps; top +1.1 ps | F10 |
| Hold at SS and FF | >= 0 | partition +6.4 ps; top +5.9 ps, `func` and `shift` | F10 |
| Shift mode at 100 MHz | setup and hold met | partition met (setup +4,474.5 ps); top setup +3,489.4 ps, hold as above | F10 |
| Fabric clock 2.5 ns, AHB in and out 1.25 ns | met | met | F10 |
| Clock slew at TT | at most 60 ps | partition 42.4 ps, top 58.0 ps at `u_core_regs.u_request_sync.stable` (see Open); the partitions' clock pins, which sign-off does not judge, 14 to 18 ps at FF and at most 21.7 ps at SS, held to 30 ps by the flow (F8: up to 191 ps at SS) | F10 |
| Symbols per polarization per cycle | 4 | 4.000 | bench `workload`, RTL, F5, F8 and F10 netlists |
| Sample in to symbol out | at most 11 cycles | 10 | bench `workload`, RTL, F5, F8 and F10 netlists |
| CMA adaptation loop | at most 12 cycles | 11 to the last part in all eight partitions (9 and 10 for parts 0 and 1) | bench `workload`, RTL, F5, F8 and F10 netlists |
| SLVT instances | 0 | 0 in both final netlists and GDS | `scripts/count_vt.py`, F10 |
| RVT share of cells | at least 30% | partition 81.8%, top 73.8% of the final netlists (80.1% of the whole GDS) | `scripts/count_vt.py`, F10 |
| Static IR drop | 0.5% partition, 2.0% top | partition 0.18%, top 0.92% | F10 |
| Power at the workload (TT) | reported | partition 13.24 mW, whole slice 120.8 mW (SRAM from its typical model, an estimate) | F10 |
| DRC, LVS | clean | 0 violations, LVS passes, at both levels | F10 |
| Die area | 8,820 um2 partition, 112,401 um2 top | 8,820 um2 (98 x 90 um), 112,401 um2 (464.16 x 242.16 um) | F10 |
| Partition utilization | 54% at RTL freeze | 57.5% routed | F10 |
| Spine routing (review R1) | no overflow | 0 at global route | F10 |
| Cells | about 214,000 | 251,675 placed (8 x 24,922 + 52,299, of which 4,312 are the top's partition input buffers and 8 its partition clock buffers) | F10 |
| Top's own cells | 42,000 at synthesis | 37,551 logic cells | sign-off `size`, F10 |
| Scan chains | every chain flushed | 4 in the partition and 45 through the whole top, all passing | `make scan-partition`, `scan-slice`, F10 |
| Flat timing across both levels | setup and hold met | missed in F10: `func` setup -1.4 ps at SS, hold -4.8 ps at FF, `shift` met at SS and FF (hold +3.8 ps at FF); met in F9 (setup +2.5 ps, hold +3.6 ps), which did not sign off | `scripts/flat_timing.tcl`, F10 and F9 |

## Threshold voltages

`scripts/count_vt.py` counts every standard cell by Vt, with tap, fill and decap
cells apart, in each level's final netlist and GDS. The RVT share is taken over
the standard cells alone, against the floor of 30%. Run F10:

| Level and source | RVT | LVT | SLVT | Standard cells | RVT share | Tap | Fill | Decap |
|---|---|---|---|---|---|---|---|---|
| `wleq_partition` final netlist | 20,384 | 4,538 | 0 | 24,922 | 81.8% | not written | not written | not written |
| `wleq_partition` GDS | 20,384 | 4,538 | 0 | 24,922 | 81.8% | 1,141 | 13,207 | 15,631 |
| `wleq_slice` final netlist (own cells) | 38,594 | 13,705 | 0 | 52,299 | 73.8% | not written | not written | not written |
| `wleq_slice` GDS (own cells and eight partitions) | 201,666 | 50,009 | 0 | 251,675 | 80.1% | 18,238 | 137,832 | 233,430 |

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
gatesim checks); run F8's sign-off gave the same figures at both levels. The figures were also taken on F3's netlists with all nine
netlists joined, which sign-off does not do, and were the same (4.000, 10, 11).

## Closed and open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
the review table (`doc/design_review.rst`, R1 to R16); the reference model and
its twelve test cases; the RTL of both levels, frozen; the testbench, which
passes every run against the model with AHB protocol checks; coverage and
mutants at both levels, in CI; the four-state reset run; the scan shift
simulation of both levels; the flow from RTL to GDS at both levels with its ECO
stage; the sign-off of both levels (F8, and F10 with the top's record taken from it); and at the top every class that F3 missed
(setup, `func` hold, clock slew, slew, port buffers at the AHB ports, IR drop),
with the `scan_out` slew pins of F6 and F7, and its figures in `runs/signoff.csv`.
The partition's hold cells are explained and cut from 2,836 to about 1,000
(`runs/hold-buffers.rst`).

Open (the first item stands in `signoff/pending`):

* Flat timing in a signed-off run. F10 missed it in `func` mode on two paths,
  each read flat, through the view, and in the partition alone
  (`runs/closure.rst`, Run F10). Setup -1.4 ps at SS into `tap_q[182]` of
  `u_part_x2`, behind the partition's hold cell on `tap_data[182]`: the path
  needs 25.8 ps of margin for the variation that the views leave out (21.8 ps)
  and for its 33 ps input edge against the views' 30 ps, and the top carried
  25 ps. Hold -4.8 ps at FF from `u_part_x2/u_gradient.grad_data[295]` into the
  top: the view's clock-to-output arc takes the top's wire as a lumped load at
  the pin and the clock pin at a 30 ps edge (14 to 18 ps at FF in the top), and
  reads the output 11.4 ps later than flat. Commit e453c5d raises the setup
  margin on the partitions' clock pins to 30 ps and derates the views' early
  clock-to-output arcs by 12% in place of 5%.
  Trial E2, the ECO stage of these constraints on F10's routed top, met flat
  timing in both modes at SS and FF (setup +8.2 ps at SS, hold +7.1 ps at FF,
  both on paths that are not F10's) and left two pins over the slew limit at
  SS (346.1 and 329.5 ps, limit 320) on one net that a BUFx2 drives to a
  repeater 58 um away, which its ECO rounds added and then did not repair;
  sign-off on E2's layout failed on those two pins alone (setup +2.2 ps, hold
  +9.6 ps, record compared). No whole run has yet been made with these constraints: F11 was
  stopped in the top's detailed route.
* Register clock slew at the top: F10's worst pin, `u_core_regs.u_request_sync.stable`,
  reads 58.0 ps at TT against sign-off's 60 ps and 67.5 ps at SS against the
  flow's 70 ps. The tree hung it directly on a branch net that drives 21 leaf
  buffers, 24 um and 20 um from its BUFx12. It passes, with little room.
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
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface description, review table, integration notes |
| `runs/` | table of runs, run records and pictures |
