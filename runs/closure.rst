Closure of the top
==================

Run F3 took both levels to GDS and through sign-off. The partition passed and the
top failed in six classes. This record takes the classes one at a time, with the
tool's lines, the cause, the fix and the figures before and after. Trial K1 ran
the top alone from synthesis to global route on F3's partition views, to judge
the fixes before a whole run. Run F5 is one ``make signoff`` from a clean
checkout with an empty build folder.

Setup at the top
----------------

F3's sign-off::

    setup/func/SS  -0.042003 ns, u_tap_engine_x.part_update[1]$_SDFF_PN0_/QN to
                   u_tap_engine_x.g_unit[5].cluster_sum[7]$_DFF_P_/D; 19 of 15398 endpoints miss
    output_setup/func/SS  -0.012818 ns, u_symbol_output.sym_data[43]$_SDFF_PN0_/QN to sym_data[43]

The part qualifiers of each tap engine were one register that fed the selects
of all 14 shared units, which sit across the whole top. Four repeaters and
155 ps of wire stood between it and the units, and its clock came 68 ps later
than the capturing registers'. Each unit now keeps its own copy of the
qualifiers beside it (``rtl/wleq_tap_engine.sv``, kept apart in synthesis by a
``keep`` attribute). The bench passes unchanged on the RTL, and equivalence is
checked by sign-off on the new netlist.

The symbol output registers sat 400 um west of their east pins, where the
placer drew them toward the partitions, and the error input's first registers
likewise (``east_data[35]`` at x = 43 um). The placement stage now holds the
first register of every ``win_``, ``sym_`` and ``err_`` port beside its pin
through timing-driven placement (``place(pin_registers)``), so the long wire is
a register-to-register path inside the core clock, which repair can buffer.

The flow's wire estimate was measured against F3's extraction.
``scripts/wire_lengths.py`` takes the routed length of every net per layer, and
``scripts/fit_wire_rc.py`` fits each layer's resistance and capacitance to the
SPEF's totals (17,421 nets, 747,000 um of wire):

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire (um)
     - C fitted (fF/um)
     - C kit (fF/um)
     - R fitted (ohm/um)
     - R kit (ohm/um)
   * - M2
     - 145,432
     - 0.179
     - 0.185
     - 29.8
     - 46.2
   * - M3
     - 174,119
     - 0.148
     - 0.154
     - 31.3
     - 36.3
   * - M4
     - 206,383
     - 0.197
     - 0.189
     - 17.9
     - 20.3
   * - M5
     - 113,056
     - 0.163
     - 0.172
     - 18.7
     - 19.3
   * - M6
     - 101,446
     - 0.210
     - 0.176
     - 11.5
     - 11.9
   * - M7
     - 6,554
     - 0.140
     - 0.147
     - 11.6
     - 12.5

The kit's resistances read higher than extraction on every layer, and its
capacitance lower on M4 and M6, where the spine's long wires run. The top now
takes the fitted capacitance of M4 and M6 and keeps the kit's other values, so
that the estimate never reads lower than extraction. The partition keeps the
kit's values, since its fit reads within 15% of them and it passes with 30 ps of
setup to spare.

Clock slew on the fabric registers
----------------------------------

F3's sign-off::

    slew/func/TT  304.53 ps (at most 60), u_ahb_slave.hrdata[10]$_SDFF_PN0_/CLK; 27 of 5551 pins over

The branch was not a gated net without a tree, as first thought: the
``hrdata`` registers sit on leaves of the free fabric tree. Their pins were
spread over the south edge, so the placer put the registers in two channels
100 um apart (x = 234 and 336 um), and the tree builder's H-tree, which measures
wires straight, gave each leaf registers in both channels from a buffer 45 um
north of them. The routed wire went round a partition. The fixes:

* The fabric domain's pins (``h*``, ``fabric_clk``, ``fabric_rst_n`` and the
  fabric scan chain's ports) share the centre channel's mouth with ``core_clk``,
  on M5 and M7.
* The fabric domain's registers are held at that mouth through placement.
* After the tree, a register more than 40 um from its leaf driver, where the
  leaf reaches over 80 um, gets a buffer of its own beside it
  (``split_far_sinks``), and ``check_clock_reach`` stops the clock tree stage on
  any register clock pin over 80 um from its net's driver.

On F3's tree, the check fails on three fabric leaves (150.7, 150.4 and
152.3 um). ``split_far_sinks`` added 6 buffers and the check then passed. On
K1's, with the pins and registers together, it added none. The check is shown
failing in ``make test-checks`` on the partition's clock-gate nets before their
tree.

Electrical
----------

F3's sign-off::

    slew/func/SS  76 pins over; worst u_error_input.east_data[35]$_DFF_P_/D 0.7117 ns (at most 0.32)
    port_buffers  20 ports meet logic with no buffer or pad between: hwdata[0], hwdata[10], ...

The slew misses were the error input's ports, wired 400 um from the east pins
to registers that placement had drawn west. Input port nets are driven by the
port, which repair does not buffer. The registers now sit at the pins, and every
port has a buffer.

``buffer_logic_ports`` buffered a port only where it met a cell other than a
flip-flop. Sign-off wants a buffer at every port that switches
(``signoff help timing``: "a buffer or pad at each port that switches"), and
``hwdata[19:0]`` went straight to the D pins of the bundle registers. The rule
now buffers every switching port that does not already meet a single buffer.
K1 buffered 529 ports where F3 buffered 354.

Trial K1 found two more faults of the same kind. The scan ports had no cells
when the pins were first placed, so every core scan input sat in the south-west
corner, and a chain's first register was 460 um away with 1.9 ns of slew at its
scan input (-262 ps at placement). The top now places its pins again once the
chains are stitched.

Hold
----

The partition's hold buffers are explained in ``hold-buffers.rst`` (run F4):
hold repair could only use BUFx2, since the dont_use list's ``*xp*`` barred the
kit's HB delay cells. Both levels now give hold repair the HB cells. The top's
hold misses in F3 were at ports (``hwdata`` to the bundle registers, 3.3 ps at
SS) and on scan links between ``hrdata`` registers behind the slow clock (4.8 ps
at FF). The top repairs hold to 10 ps in place of 5.

Flat timing read port paths 50 ps earlier than the top did, because at the flat
level the mean clock arrival takes in the partitions' registers. Port budgets
count from the top's mean arrival, so ``scripts/flat_timing.tcl`` now reads the
constraints that the top's sign-off resolved (its ``effective.sdc`` for each
mode and corner). On F3's layouts that turned flat hold at SS from -15.7 ps to
-3.3 ps, the same path as at the top.

IR drop
-------

See ``ir-grid.rst``. On F3's layout the new grid measured 0.93% on VSS and 0.89%
on VDD in sign-off's own check, against the top's 2.0%.

Run F5, partition
-----------------

F5 ran ``make signoff`` in a clean checkout of commit 4115683 with an empty
build folder (``RUN_NAME=F5 make signoff NUM_CORES=10``). A first attempt at
commit 5422c09 was stopped after the partition's sign-off, which failed
equivalence and gate simulation::

    equiv    fail macros: 1 of 139 macro inputs differ from the synthesised netlist: u_history.u_ram/clk
    gatesim  fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: 40 failures in run workload

The clock tree stage hangs the RAM's clock pin on the nearest register leaf,
and with the new placement the nearest was a leaf of the gated tap clock. F3 had
met an ungated leaf by chance. ``leaf_nets`` now refuses a leaf that meets a
clock gate on its way up (``behind_gate``), and F5 was started again.

The partition's layout passed every check but ``record``::

    FAIL  record  fail wire_length_um: 1.2183e+05, recorded as 1.169e+05 (within 2.34e+03)

The new port buffers (543 against F4's 441 ports) lengthened its wire by 4.2%.
The figures were recorded again from F5's layout with ``--record``, and the
partition's sign-off was run again on the same layout before the top's sign-off
read it: ``SIGNOFF PASS wleq_partition: 29 passed``. Its ECO stage mended one
hold miss of 2.3 ps with one cell.

.. list-table::
   :header-rows: 1

   * - Partition
     - F4
     - F5
   * - setup, func, SS (ps)
     - +30.4
     - +18.4
   * - hold, FF (ps)
     - +1.8
     - +4.9
   * - placed cells
     - 24,601
     - 24,707
   * - utilization
     - 57.2%
     - 57.3%
   * - wire (um)
     - 116,900
     - 121,833
   * - IR drop
     - 0.20%
     - 0.20%
   * - power at the workload (TT)
     - 13.28 mW
     - 13.23 mW

Setup is 12 ps lower, mostly on ``win_valid``, whose hold cell (HB4xp67, 94 ps
at SS) sits on the port net that also starts the setup path to the return
check's window count.

Run F5, top
-----------

The top's stages ran on F5's partition views with every fix above, the HB
hold cells and the new grid (10 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Notes
   * - placement (ideal clocks)
     - +27.9
     - +18.4
     - 404 port registers and 69 fabric registers held, 529 port buffers
   * - clock tree
     - -2.2
     - +2.6
     - no register beyond reach, no far-sink buffer needed
   * - global route
     - +4.6
     - +10.0
     - no overflow: M2 29.2%, M4 28.8%, M6 23.6%, M7 1.4%
   * - detailed route
     - -4.2
     - +0.2
     - 0 router violations after 9 passes; 3 setup endpoints and 11 slew pins miss once extracted
   * - ECO
     - +2.8
     - +10.0
     - 135 cells added (104 hold, 24 repeaters, 7 load buffers), 29 resized, 323 nets rerouted, 0 router violations

The ECO's first routing session stopped with the trap the closing notes
describe::

    [ERROR DRT-1231] Pin u_error_input.spine_data\[47\]$_DFF_P_/SE does not have access point

``scripts/eco.sh`` took the pin's net into the reroute and its second session
routed clean. Both sessions together took 40 minutes, most of it in the
router's first two passes over the whole die.

The top's sign-off::

    OPEN  electrical  fail port_buffers: 1 ports meet logic with no buffer or pad between: test_mode
    OPEN  slack       fail hold/shift/FF: -0.035702 ns (at least 0), test_mode to core_rst_early_n$_DFF_P_/D; 1 of 15541 endpoints miss
    FAIL  clocks      fail pending/*: nothing fails under the pending row wleq_slice:clocks: remove the row
    FAIL  ir          fail pending/*: nothing fails under the pending row wleq_slice:ir: remove the row
    SIGNOFF FAIL wleq_slice (not signed off): 25 passed; failed: ir, clocks; open: slack, electrical, record

Clocks and IR drop failed only because their pending rows from F3 were still
listed, and those rows are now gone. The remaining misses share one cause. In
``shift`` mode ``test_mode`` is a timed input, and its short path through the
reset bypass to ``core_rst_early_n`` misses hold by 35.7 ps at FF. The flow
repairs on the ``func`` constraints, which hold ``test_mode`` at 0, and its port
rule leaves out the held test inputs, so neither the port buffer nor the hold
cell was placed. In F3 the same path passed, because the pin then sat farther
away. The fix for the next run is to free ``test_mode`` in the flow's port
buffering and hold repair, as ``scan_en`` is already freed for electrical
repair.

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - F3
     - F5
   * - setup, func, SS (ps)
     - -42.0
     - +2.8
   * - output setup (ps)
     - -12.8
     - met
   * - hold, func, FF (ps)
     - -4.8
     - +9.9
   * - hold, shift, FF (ps)
     - -4.8
     - -35.7 (``test_mode``)
   * - clock slew at TT (ps)
     - 304.5
     - 25.1
   * - slew pins over the limit
     - 76
     - 0
   * - ports without a buffer
     - 20
     - 1 (``test_mode``)
   * - IR drop
     - 3.08%
     - 0.92%
   * - placed cells
     - 46,145
     - 45,382
   * - power, whole slice (TT)
     - 120.9 mW
     - 120.4 mW
   * - DRC, router violations
     - 0, 0
     - 0, 0

Run F5, whole
-------------

``make signoff`` ended after 3 hours (03:58 to 06:56 UTC) with
``signoff: 14 passed, 6 failed``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - build_partition, build_slice
     - passed
   * - signoff_partition
     - failed on ``record`` alone; passed after the record was renewed
   * - signoff_slice
     - failed (``test_mode``, stale pending rows, record)
   * - scan_partition, scan_slice
     - passed (4 and 45 chains)
   * - reset_xcheck
     - passed
   * - flat_func_SS
     - failed: setup -44.3 ps, hold +7.1 ps
   * - flat_func_FF
     - failed: setup +247.0 ps, hold -2.4 ps
   * - flat_shift_SS
     - failed: setup +3,613.6 ps, hold -28.7 ps (``test_mode``)
   * - flat_shift_FF
     - passed: setup +9,342.3 ps, hold +5.6 ps
   * - vt_partition, vt_partition_gds, vt_slice, vt_slice_gds
     - passed (no SLVT; RVT 81.7% and 69.9% of the netlists)
   * - floorplan_partition, floorplan_slice
     - passed
   * - handoff
     - failed: ``build/handoff would overwrite build``
   * - test_handoff, pictures
     - passed

Flat setup misses by 44.3 ps into ``u_part_x2/tap_q[189]``::

    196.2 1107.8 ^ _57969_/Y (XOR2x2_ASAP7_75t_R)
    381.5 1489.3 ^ u_part_x2/hold2122/Y (HB4xp67_ASAP7_75t_R)
     82.1 1571.4 ^ u_part_x2/port_buffer_189765/Y (BUFx2_ASAP7_75t_R)

The partition's hold repair put an HB4xp67 delay cell on the input port's net,
ahead of the port buffer. In the partition's own run the port is driven as the
view assumes, and the cell took about 75 ps. Flat, it sits behind the top's
long wire and takes 381 ps. The top's sign-off, which reads the partition's
Liberty view, saw the path met. The fix for the next run is to keep the hold
cells behind the port buffer, so the buffer takes the top's wire. The flat hold
miss of 2.4 ps at FF is on a scan link inside ``u_part_y1``. It is the 4 to 6 ps
by which flat timing reads hold inside a block worse than the block alone, and
it wants a larger hold margin in the partition. The flat ``shift`` miss is the
top's ``test_mode`` path.

The hand-off step failed on a guard in ``scripts/handoff.py``, which refused
any output inside the build folder, although the hand-off belongs in
``build/handoff``. The guard now refuses only the build folder itself and its
level folders. The script was then run on F5's build by hand, and all its
checks passed: the partition's LEF and three Liberty files are byte-identical
to those the top's sign-off read, and the top GDS opens in KLayout with eight
partitions and eight SRAMs.

What the closure asked for and where it stands after F5:

* One ``make signoff`` from a clean checkout: done (F5), and it does not pass.
* SIGNOFF PASS at both levels: the partition passes, the top does not
  (``test_mode``).
* Scan shift simulation, four-state reset run, Vt counts, floorplan checks:
  pass.
* Flat timing: fails, as above.
* The top's record: waits for a passing run.

Run F6
------

F6 ran ``make signoff`` in a clean checkout of commit f704089 with an empty
build folder (``RUN_NAME=F6 make signoff NUM_CORES=10``, 07:32 to 09:50 UTC),
with the two fixes that F5 named:

* Port buffers go on every switching port, ``scan_en`` and ``test_mode`` too,
  each at its pin, and every port net is then kept from later repair
  (``setDoNotTouch``), so that no hold cell can come between a port and its
  buffer.
* Hold is repaired in both modes. After the ``func`` repair, ``repair_hold``
  sets ``scan_en`` to 1, frees ``test_mode`` with the ``shift`` SDC's minimum
  input delay, and repairs again (``with_shift_mode`` in
  ``flow/common/open.tcl``). The partition's hold margin went from 5 to 12 ps,
  for the 7.3 ps by which flat timing read a scan link worse than the block.

Result: ``signoff: 19 passed, 1 failed`` (``flat_func_SS``). The partition gave
SIGNOFF PASS (setup +27.1 ps, hold +7.9 ps, its recorded figures within their
bounds, no ECO needed). The top's sign-off was OPEN on two items, both from the
ECO round's last few picoseconds::

    fail setup/func/SS: -0.000943 ns (at least 0), u_core_regs.u_request_sync.stable$_DFF_P_/QN to u_tap_engine_x.g_tap[18].accumulator[10]$_SDFFE_PN0P_/D; 1 of 15546 endpoints miss
    fail slew/func/SS: 4 pins over; worst _65310_/A 0.4247 ns (at most 0.32), _65313_/A 0.4231 ns (at most 0.32)

``test_mode`` now meets a port buffer, and ``shift`` hold passes at every
corner. The ECO round had repaired setup to +0.6 ps on estimated wires, and
once routed and extracted one endpoint read -0.9 ps, with four pins still over
the slew limit:

.. list-table::
   :header-rows: 1

   * - Top stage (flow's figures)
     - WNS (ps)
     - Hold, func / shift (ps)
     - Notes
   * - placement (ideal clocks)
     - -207.4
     - +18.2
     - the AHB address decode, drawn apart by legalization; met again at the tree
   * - clock tree
     - +1.1
     - +7.8 / +8.4
     - the ``shift`` repair mended the ``test_mode`` endpoint
   * - global route
     - +2.0
     - +10.0 / +10.0
     - no overflow
   * - detailed route, extracted
     - -11.6
     - -3.4 / -3.4
     - 18 setup endpoints, 41 slew pins
   * - ECO round
     - -0.9
     - +7.9 / +7.9
     - 107 cells added, 34 resized, 282 nets rerouted, 0 router violations

So the ECO stage now runs in rounds (``scripts/eco.sh``): up to three, each on
the database and extraction that the round before wrote, with setup repaired
to a margin of 5 ps. A round that finds no violation ends the stage.

Flat timing on F6 passes hold in all four runs (``func`` FF +3.1 ps, ``shift``
SS +10.2 ps and FF +6.3 ps) and misses setup in ``func`` at SS by 20.8 ps
(TNS -81.8 ps, 7 endpoints)::

    216.7 1295.4 ^ _57457_/Y (XOR2x2_ASAP7_75t_R)
    126.9 1422.3 ^ u_part_x2/port_buffer_245821/Y (BUFx2_ASAP7_75t_R)
    123.9 1546.2 ^ u_part_x2/hold1830/Y (HB4xp67_ASAP7_75t_R)
      1.9 1548.0 ^ u_part_x2/tap_q[238]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    -20.8   slack (VIOLATED)

The hold cell now sits behind the port buffer, as intended, but the buffer
itself takes 127 ps: the top's XOR2x2 drives ``tap_data[238]`` over a long wire
at 386 ps of slew. The same path read +45.5 ps in the flow with the partition's
view. ``write_timing_model`` writes every input's setup and hold as a scalar,
taken at an ideal input slew (no driving cell, as the closing notes advise for
the clock), and the view gives its inputs no slew limit, so nothing at the top
bounds the edge that reaches them. On F6's routed top, 2,411 of the 4,312
partition input pins see more than 300 ps at SS. A BUFx2 at 2.9 fF takes
29.7 ps at 5 ps of input slew and 86.4 ps at 320 ps (the kit's SS table).

Run F7
------

F7 started ``make signoff`` in a clean checkout of commit a1ed7c5 (ECO in
rounds) with an empty build folder at 09:09 UTC (10 threads). Its partition and
top layouts up to the first ECO round equal F6's to the picosecond, and the
partition gave ``SIGNOFF PASS wleq_partition: 29 passed`` with the lock
compared. The second ECO round stopped on EST-0104 (see ``eco.rst``), so the
run's ``make signoff`` failed at ``build_slice``; the later steps that called
make started the ECO stage again, and they were stopped.

With the fix (commit fb727b6), ``ECO_START=2 scripts/eco.sh`` ran rounds 2 and
3 on F7's first-round database, and ``make gds-slice`` with both levels'
``eco.odb`` held (``make -o``) wrote the final database and GDS. The flow's
figures after each round (``reports/eco_summary.txt``, own extraction):

.. list-table::
   :header-rows: 1

   * - Round
     - WNS (ps)
     - Hold, func / shift (ps)
     - Slew pins
     - Changes
   * - before
     - -11.6
     - -3.4 / -3.4
     - 41
     -
   * - 1
     - +5.5
     - +7.9 / +7.9
     - 4
     - 107 cells added, 35 resized, 284 nets rerouted
   * - 2
     - +5.1
     - +8.5 / +8.5
     - 4
     - 6 cells added, 3 resized, 19 nets rerouted
   * - 3
     - +5.4
     - +8.5 / +8.5
     - 4
     - 1 cell added, 3 nets rerouted

Setup now has its margin, but the same four slew pins stay in every round.
They are internal inverters on the nets of ``scan_out[35]``, ``[36]`` and
``[39]`` (and one more at the limit): the last flop of each chain drives the
port and an inverter of its own logic on one net. The port buffer now stands at
the pin and that net is kept from repair (``setDoNotTouch``), so repair can no
longer split the long wire back to the inverter. The fix for the next run is
to give an output port's buffer the port alone, and leave the internal loads
on the driver's side.

The sign-off steps then ran on this layout side by side (14:17 to 14:44 UTC):
the top's sign-off, flat timing, the scan shift simulation, the Vt counts, the
floorplan check and the pictures. The top's verdict::

    FAIL  electrical   fail slew/func/SS: 4 pins over; worst _65310_/A 0.4247 ns (at most 0.32), _65313_/A 0.4231 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    SIGNOFF FAIL wleq_slice (not signed off): 28 passed; failed: electrical

Setup is +5.4 ps and hold +6.2 ps in sign-off, and every check but the four
slew pins passes, the lock and the grid, IR drop, DRC and LVS among them. The
run was made with ``--record``, and since it did not pass, its row in
``runs/signoff.csv`` was not kept. Flat timing: ``func`` SS setup -20.6 ps
(TNS -79.9 ps), hold +10.8 ps; ``func`` FF hold +3.1 ps; ``shift`` SS and FF
pass (hold +10.8 and +6.2 ps). The scan shift simulation passed all 45 chains,
no SLVT cell is used, and the floorplan check passed.

Run F8
------

F8 ran ``make signoff`` in a clean checkout of commit 54d14c8 with an empty
build folder, 15:01 to 18:31 UTC (10 threads). Two changes came in since F7:

* An output port's buffer drives the port alone. ``insert_buffer`` hangs every
  load of a net behind the new buffer, so where the chain's last flop also fed
  its own logic, that logic stayed on the port net, which the flow keeps from
  repair. ``buffer_logic_ports`` now moves those loads to the buffer's input
  (19 at the top, among them ``hreadyout``'s three, and 5 in the partition),
  and ``check_port_buffers`` stops the flow after placement and at the final
  stage if any port net holds more than one buffer. ``make test-checks`` shows
  it failing on a placed partition with an inverter moved onto an output's net.
* The top buffers each partition data input at its pin (trial B1, now on in
  ``flow/wleq_slice/config.tcl``): 4,312 buffers.

The step summary (``scripts/signoff.sh``)::

    failed: signoff_slice
    failed: flat_func_SS
    failed: flat_func_FF
    signoff: 17 passed, 3 failed

The partition gave ``SIGNOFF PASS wleq_partition: 29 passed`` with the lock
compared: setup +27.5 ps, hold +6.4 ps, wire 120,200 um, 13.24 mW. The top's
flow figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold, func / shift (ps)
     - Slew pins
     - Changes
   * - placement (ideal clocks)
     - +5.8
     - +18.4
     -
     - 69.8%
   * - clock tree
     - +6.8
     - +7.6 / +7.6
     -
     - 70.3%
   * - global route
     - +0.5
     - +9.2 / +9.2
     -
     - no overflow
   * - ECO before round 1 (own extraction)
     - -40.2 (78 endpoints)
     - -1.2 / -1.2
     - 10
     -
   * - ECO round 1
     - -3.2 (3 endpoints)
     - +8.5 / +8.5
     - 0
     - 163 cells added, 7 resized, 335 nets rerouted; the router stopped once
       on DRT-1231 at ``u_symbol_output.sym_data[119]``'s SE pin, and the
       second attempt routed clean
   * - ECO round 2
     - +7.1
     - +9.7 / +10.0
     - 0
     - 5 cells added, 1 resized, 12 nets rerouted
   * - ECO round 3
     - +7.1
     - +9.7 / +10.0
     - 0
     - nothing to repair; the stage ended

Most of the loss from global route to extraction was slew: repair_design's 49
buffers on 43 nets alone took the worst path from -40.2 to -8.6 ps, on the
tap engine's ``step_shift`` fan-out, whose launch clock came 74 ps after the
capture clock.

The top's sign-off passed every check. It failed only because the pending row
for the slew pins still stood (``fail pending/*: nothing fails under the
pending row wleq_slice:electrical: remove the row``): slew at SS was 266.2 ps at
worst (limit 320), with no pin over at any corner. With that row and the
record's row removed, ``signoff run signoff/wleq_slice.toml --record`` on F8's
layout (18:16 to 18:44 UTC) gave::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wleq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +7.1 ps, hold +9.7 ps, clock slew 36.6 ps at TT, port skew 23.6 ps at
worst, IR drop 0.92% (VSS) and 0.89% (VDD) against 2.0%, 121.0 mW at TT on
the workload, DRC and LVS clean, 70.3% utilization. The figures went to
``runs/signoff.csv`` and were committed with the pending list in 26139d7.
``make signoff`` then ran again on 26139d7 in F8's folder, where every stage
was up to date and only the sign-off steps ran (see "Run F8, sign-off steps on
26139d7" below).

Flat timing (``scripts/flat_timing.tcl`` on F8's layouts)::

    flat func SS: setup -4.5 ps (TNS -13.4), hold 16.4 ps
    flat func FF: setup 277.9 ps (TNS 0.0), hold -0.2 ps
    flat shift SS: setup 3533.3 ps (TNS 0.0), hold 25.1 ps
    flat shift FF: setup 4353.2 ps (TNS 0.0), hold 10.0 ps

The partition input buffers took the setup miss from -20.6 to -4.5 ps, and the
partition's pins now see 31.7 ps of slew on the worst path. What is left on
both misses is the partition's clock, not its data:

* Setup, 4 endpoints, worst ``u_tap_engine_x.g_tap[3].accumulator[14]`` to
  ``u_part_x0/tap_q[31]``: the top's sign-off reads +7.3 ps on the same path
  through the partition's view, 11.8 ps more than flat. The data edge at the pin
  is sharp now, so the difference lies in the capture clock inside the
  partition (383.2 ps flat), which the view takes from a clock pin driven at an
  ideal slew.
* Hold, one endpoint, -0.2 ps at FF inside ``u_part_y1``: a scan hop from
  ``u_error.digit_single[3]`` on the free register tree to
  ``u_gradient.digit_single[7]`` behind the history clock gate. The two branches
  part at the partition's clock pin, whose first buffers take 75.8 and 86.2 ps
  at FF behind the top's leaf buffer, so clock reconvergence pessimism removal
  credits only the top's part of the path (12.2 ps). The partition alone, with
  an ideal edge at its clock pin, passes with +6.4 ps.

A probe on F8's layouts and sign-off parasitics (``scripts/flat_timing.tcl``'s
reads, then the slew at the A pins of the two buffers on each partition's
``core_clk`` net) shows where that edge comes from. ``flat_timing.tcl`` now
writes these figures in every run (``clock_pins_MODE_CORNER.txt``); the
committed script was run once on F8 at FF and gave the FF row again:

.. list-table::
   :header-rows: 1

   * - Partition
     - x0
     - x1
     - x2
     - x3
     - y0
     - y1
     - y2
     - y3
   * - clock slew at SS (ps)
     - 99.1
     - 161.1
     - 131.9
     - 30.2
     - 29.4
     - 190.6
     - 127.2
     - 84.2
   * - clock slew at FF (ps)
     - 83.6
     - 131.2
     - 101.7
     - 23.8
     - 22.7
     - 165.4
     - 95.6
     - 72.7

The partition is the same in every copy, so the spread is the top's wiring:
the top's clock leaves drive the partitions' clock pins over long wires, up to
191 ps at SS into ``u_part_y1``, the copy with the hold miss. Sign-off's clock
slew check judged the 5,625 register clock pins of the top (36.6 ps at worst at
TT) and none of the eight partition pins, and the partition's view carries no
slew limit on ``core_clk``, so neither the flow nor sign-off saw it. The next
run should give each partition clock pin a clock buffer of the top's own beside
it, as the data inputs now have, check the slew at those pins in the flow, and
give the partition's own repair and sign-off a clock input transition near the
one the top then delivers, with hold margin for the 4 to 6 ps that a block
loses when read flat. That needs a whole run of both levels, which this record
does not have.

The scan shift simulation passed at both levels, the four-state reset run
passed, no SLVT cell is used (RVT 81.8% in the partition, 73.6% of the top's
own cells, 80.1% of the whole GDS), the floorplan checks, the hand-off and its
tests passed, and the pictures were drawn from F8.

Run F8, sign-off steps on 26139d7
---------------------------------

Commit 26139d7 adds the top's row to ``runs/signoff.csv`` and takes the slew
and record rows off the pending list; it changes no input of any stage. In
F8's folder, ``make signoff`` at 26139d7 (18:51 to 19:36 UTC, 10 threads)
found every stage up to date by content and ran only the sign-off steps and
the project's scripts::

    SIGNOFF PASS wleq_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wleq_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    failed: flat_func_SS
    failed: flat_func_FF
    signoff: 18 passed, 2 failed

Both levels are signed off by the sign-off command, with the top's recorded
figures compared. The two flat timing steps fail with the figures above, and
every other step passed: the scan shift simulation at both levels (4 and 45
chains), the four-state reset run, flat ``shift`` timing at SS and FF, the Vt
counts, the floorplan checks, the hand-off and its tests, and the pictures. The
layouts were built from a clean checkout of 54d14c8; no single ``make signoff``
from an empty build folder has yet run with the top's record in place.

Run F9
------

Run F9 is one ``make signoff`` from a clean checkout of commit 5add6df with an
empty build folder (10 threads, from 21:13 UTC). It carries three fixes for
F8's flat misses, each from a probe on F8's layouts. Flat timing met in both
modes at SS and FF; the two levels did not sign off in this run, for two faults
of their own that later commits fix (see Results).

The first probe read F8's worst flat setup path, ``u_tap_engine_x.g_tap[3].accumulator[14]``
into ``tap_q[31]`` of ``u_part_x0`` (through the partition's input
``tap_data[31]``), three ways: flat, through the top's sign-off with the view,
and in the partition alone with the constraints that its views are written
from. From the pin to the capturing register the path holds the partition's
port buffer, one HB4xp67 hold cell and the register; the capture clock passes
the partition's own tree behind its tap clock gate. At SS:

.. list-table::
   :header-rows: 1

   * - Part, ps
     - partition alone, view constraints
     - flat
   * - data, pin to D (port buffer, hold cell, wire)
     - 215.3 (41.0 + 168.9 + 5.4)
     - 226.4 (52.0 + 6.9 + 162.2 + 5.4)
   * - capture clock, pin to register (early)
     - 171.2
     - 188.5
   * - edge at the partition's ``tap_data[31]`` and ``core_clk`` pins
     - 0 and 0
     - 31.5 and 93.4

The view's setup arc for the pin is 67.1 ps. With the derates, the partition
alone gives 215.3 - 171.2 + 42.2 = 86.3 ps. Without them, the data at nominal
delay (215.3 / 1.05 = 205.0) and the early clock at nominal delay
(171.2 / 0.95 = 180.2) give 205.0 - 180.2 + 42.2 = 67.0 ps, the view's figure.
The hold arc (-20.8 ps) likewise equals the late clock and the early data at
nominal delay. So ``write_timing_model`` writes the setup and hold arcs without
the on-chip variation of the paths inside the block, while the top's derates
reach only the view's clock-to-output arcs, which are cell delays. F8's record
put the whole 11.8 ps between view and flat on the capture clock; it is three
parts:

* the view leaves out the partition's own variation, about 19 ps optimistic on
  this pin;
* the view takes an ideal edge at the data pin, 31.5 ps in flat, which makes
  the port buffer 11 ps slower;
* the slow clock edge at ``core_clk`` (93.4 ps, from the top's leaf buffer
  120 um away) delays the partition's capture clock by about 17 ps, which works
  the other way.

Sharpening the clock pin alone would therefore have made flat setup worse. The
hold miss inside ``u_part_y1`` is the clock edge alone (190.6 ps at SS, 165.4
ps at FF, see F8).

Fixes, all in 5add6df:

* **Clock pins.** Once the tree is built, the top's clock tree stage gives each
  partition clock pin a buffer of its own beside it (``buffer_block_clocks``,
  BUFx8 LVT), ahead of timing repair, and ``check_block_clock_slew`` stops the
  flow after the tree and at the final stage if a partition clock pin shares
  its net or sees more slew than 30 ps at any loaded corner. A case that holds
  a buffered pin to 5 ps is seen to fail (``tests/cases/vt_block_clock.tcl``,
  ``make test-checks``).
* **The partition's constraints.** ``core_clk`` is timed with a 30 ps input
  transition in the partition's own flow and sign-off, and the views take every
  input at a 30 ps edge (the data inputs' real edge is about that, from the
  top's buffer beside each pin).
* **The views' missing variation.** The top's constraints put 61 ps of setup
  and 30 ps of hold uncertainty on the partitions' clock pins, where the views'
  checks take their clock: the 36 and 8 ps of the clock, and 5% of the largest
  internal data path and clock latency behind an input at SS (25 and 22 ps).
  ``scripts/flat_timing.tcl`` takes this margin off, since flat timing reads the
  partitions' cells with their own derates. On F8's top, the margin read -24.9
  ps of setup with 68 ps (a first trial value, 32 ps over the clock's) and left
hold unchanged.

Results of F9
~~~~~~~~~~~~~

Partition: the flow's final stage read setup +35.6 ps and hold +9.0 ps at
57.5% utilization, as in F8. Sign-off gave **SIGNOFF FAIL** on one check, 28
passed::

    FAIL  sdc          18 of 20 items passed, 158 s
            fail driver/func: core_clk: no set_driving_cell for both edges, min and max
            fail driver/shift: core_clk: no set_driving_cell for both edges, min and max

5add6df had taken the driving cell off ``core_clk`` for the input transition.
Commit 2dcb2fd gives every input its driving cell again in the partition's own
flow and sign-off, as in F8, and keeps the 30 ps edges for the views alone,
whose constraints are unchanged. ``signoff run`` at 2dcb2fd on F9's partition
layout (a checkout beside F9's build folder, its own ``--out``) gave::

    SIGNOFF PASS wleq_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +34.1 ps and hold +8.3 ps, the record compared (17 of 17). The
layout itself was built with 5add6df's constraints, so this is not a clean run
of 2dcb2fd.

Top, flow figures: placement -207.3 ps (a fabric path, ``haddr[6]`` to
``u_ahb_slave.hrdata[8]``, left by the placement stage's setup repair, which
removed one buffer and reported +37.8 ps; the next stage's repair took it back),
clock tree -2.6 ps (TNS -14.2 ps, inside the tap engine) and hold +7.9 ps,
global route +0.7 ps with no overflow. ``buffer_block_clocks`` put a BUFx8 at
each of the eight partition clock pins, and ``check_block_clock_slew`` read
22.4 ps at worst after the tree and 27.3 ps on the extracted parasitics of the
final stage. ECO rounds::

    before_1 wns -32.2 tns -119.2 setup_endpoints 22 hold -2.2 hold_endpoints 1 slew_pins 3
    cells added 142, resized 9; nets to reroute 298 of 54986
    after_1  wns -10.9 tns -10.9 setup_endpoints 1 hold 10.0 slew_pins 0
    cells added 4, resized 2; nets to reroute 12 of 55128
    after_2  wns 4.6 tns 0.0 hold 9.5 slew_pins 0
    round 3: nothing to repair

Round 1's detailed route stopped once with DRT-1231 on
``u_tap_engine_y.g_unit[2].cluster_sum[3]``'s SE pin, as in F8, and routed clean
on the retry. The last violator before round 2 was a path into a partition,
``u_tap_engine_x.g_tap[2].accumulator[15]`` to ``tap_data[23]`` of
``u_part_x2``, with the 61 ps margin in place.

Top sign-off gave **SIGNOFF FAIL**, 28 passed, with setup +4.6 ps, hold
+3.7 ps, 120.84 mW, and every other check passing, the record compared (18 of
18)::

    FAIL  clocks       14 of 16 items passed, 490 s
            fail slew/func/TT: 85.691 ps (at most 60), u_core_regs.u_request_sync.stable$_DFF_P_/CLK; 2 of 5625 pins over
    FAIL  levels       0 of 1 items passed, 0 s
            fail wleq_partition: build/signoff/wleq_partition/report.json says FAIL

The second follows from the partition's verdict. The first is new: the leaf
``clknet_leaf_205_core_clk_regs`` served two registers 78 and 62 um away on
either side of its buffer, both inside the flow's reach of 80 um, so the reach
check passed a net with about 140 um of wire. Read on F9's final parasitics,
the pin has 101.8 ps at SS; on F9's tree, a reach of 60 um finds this net and
one other (7 registers at up to 62 um), and 50 um finds the same two. Commit
4a442f0 sets the top's reach to 60 um, so that the clock tree stage splits both,
and adds ``check_clock_slew`` to the final stage of both levels: every register
clock pin at 70 ps or less at SS, about sign-off's 60 ps at TT (the ratio on
this pin is 1.19). The partition's worst is its SRAM's clock pin, 67.2 ps at SS
in F9 and 66.8 ps in F8. A case that propagates the partition's clock before any
tree is seen to fail (``tests/cases/vt_clock_slew.tcl``).

Flat timing (``scripts/flat_timing.tcl``, in F9's ``make signoff``)::

    flat func SS: setup 2.5 ps (TNS 0.0), hold 13.2 ps
    flat func FF: setup 285.9 ps (TNS 0.0), hold 3.6 ps
    flat shift SS: setup 3478.0 ps (TNS 0.0), hold 13.2 ps
    flat shift FF: setup 9351.4 ps (TNS 0.0), hold 10.0 ps

The worst setup path runs into ``tap_q[23]`` of ``u_part_x2``, which the top's
sign-off reads at +4.6 ps with the margin: flat and view now differ by 2.1 ps,
against 11.8 ps in F8 the other way. The worst hold path at FF runs from
``u_part_x2/u_gradient.grad_data[230]`` to the top's
``g_column[0].u_pair_x.sum_data[253]``. The partitions' clock pins see 20.7 to
28.9 ps at SS (F8: 29.4 to 190.6 ps):

.. list-table::
   :header-rows: 1

   * - Partition
     - x0
     - x1
     - x2
     - x3
     - y0
     - y1
     - y2
     - y3
   * - clock slew at SS (ps), F9
     - 23.9
     - 27.7
     - 23.6
     - 21.2
     - 21.3
     - 28.9
     - 23.7
     - 23.0

``make signoff`` ended at 00:41 UTC with ``signoff: 18 passed, 2 failed``, the
two sign-off steps. The scan shift simulation at both levels, the four-state
reset run, the four flat timing steps, the Vt counts, the floorplan checks, the
hand-off and its tests, and the pictures passed. The pictures in
``runs/images`` stay F8's, the last layout that both levels signed off.

Trial S1 ran the clock tree stage of 4a442f0 alone on F9's placement and
partition views. The reach of 60 um added three buffers for registers beyond
it, and timing after the stage was F9's (setup -2.6 ps, TNS -14.2 ps, hold
+7.9 ps). On the stage's placement parasitics at SS, ``u_core_regs.u_request_sync.stable``
reads 13.6 ps of clock slew (F9's tree: 76.1 ps), and ``check_clock_slew`` gives
39.6 ps at worst over the 5,633 register clock pins. Routed figures need a whole
run.

So F9 shows the flat misses closed at their cause, and F9 is not a signed-off
run: no single ``make signoff`` has yet given SIGNOFF PASS at both levels with
flat timing met. The next clean run is of 4a442f0 or later, whose partition
takes F8's own constraints back and whose top splits the two wide clock leaves.

Trial B1
--------

B1 tried the fix for F6's flat setup miss on the top alone, to global route
(the flow of commit bbc3e61, F6's partition views, floorplan and grid, 5 threads): a
BUFx2 of the top's own at each partition data input, placed at the pin, with
the short net to the pin kept from later repair (``buffer_block_inputs``, set
by ``FLOW_OVERRIDES='place(block_input_buffer) BUFx2_ASAP7_75t_R'``). The long
wire then ends at a cell whose delay the flow and sign-off both see in full,
and the partition sees the sharp edge that its view assumes.

.. list-table::
   :header-rows: 1

   * - Top, flow's figures
     - F6
     - B1
   * - buffers at partition inputs
     - 0
     - 4,312
   * - clock tree WNS / hold (ps)
     - +1.1 / +7.8
     - +2.0 / +7.9
   * - global route WNS / hold (ps)
     - +2.0 / +10.0
     - +0.1 / +9.3
   * - global route overflow
     - 0
     - 0 (M2 29.6%, M4 28.6%, M6 25.2%, M7 1.9%)
   * - utilization
     - 69.6%
     - 70.3%
   * - partition input pins over 50 ps at SS
     - 4,182 of 4,312 (routed, extracted)
     - 0 (global route, placement estimate)

An earlier probe on F6's routed top put a 150 ps max_transition on the
partition inputs of a copy of the view and let ``repair_design`` work: it added
3,990 buffers in 1,218 nets (+0.7% area), which costs about as much as B1 and
still leaves the view up to about 37 ps optimistic at the pins. B1 was not
taken further than global route, so its flat timing is not known. The setting
stays off in the committed flow until a whole run signs it off.

Trial K1
--------

K1 ran the top's stages to global route with the fixes above (commit ed02334,
F3's partition views, 6 threads), before the HB cells and the new grid:

.. list-table::
   :header-rows: 1

   * - Stage
     - F3 WNS / hold (ps)
     - K1 WNS / hold (ps)
   * - placement (ideal clocks)
     - +4.2 / -7.3
     - +45.4 / +18.3
   * - clock tree
     - +7.0 / +3.0
     - +3.1 / +3.6
   * - global route
     - -29.3 / +5.0
     - +0.2 / +5.0

Global route had no overflow (M4 29.7%, M6 24.9%, M7 2.7%). K1's detailed route
was stopped to free memory for F5.
