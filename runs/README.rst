Runs
====

One row for each run that decided something. Every run was made in ``func`` mode
with the SDCs of its commit, scan flip-flops swapped in and chains stitched, clock
gates, 5% OCV derates and the clock uncertainties. Setup is at SS. Runs P1 and G1
use ideal clocks, and hold there is before any tree. From C1 on the clock is
propagated and hold is the worse of SS and FF. G1 and the global-route figures use
parasitics estimated from the global route, and F1 to F3 the flow's own
extraction, except where a sign-off run is named.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - T1
     - 084352b
     - wleq_partition
     - synthesis (first RTL)
     -
     -
     -
     -
     -
     - 28,437 cells at TAPS = 5, 23,430 at 4
   * - T2
     - 038a01e
     - wleq_partition
     - synthesis (refined RTL)
     -
     -
     -
     -
     -
     - 22,661 cells at TAPS = 5, 19,110 at 4
   * - P1
     - 293bccf
     - wleq_partition
     - placement
     - +49.2
     - 0
     - -7.7
     - not routed
     - not routed
     - 98 x 90 um, 4,529 um2 of cells and RAM, 53.9%
   * - P1
     - 293bccf
     - wleq_slice
     - placement
     - +113.2
     - 0
     - -7.3
     - not routed
     - not routed
     - 464.2 x 242.2 um, 54,742 cells at synthesis, 71.0%
   * - G1
     - feca640
     - wleq_partition
     - global route (on P1)
     - +4.3
     - 0
     -
     - 0
     - not routed
     - M2 31%, M3 34% of resources
   * - G1
     - feca640
     - wleq_slice
     - global route (on P1)
     - +19.5
     - 0
     -
     - 0 after 7 extra iterations
     - not routed
     - M4 32%, M6 31%, M7 0.8% of resources

   * - C1
     - d6adc6c
     - wleq_partition
     - clock tree (on P1)
     - +21.6
     - 0
     - +4.7
     - not routed
     - not routed
     - 57.2%, 267 clock buffers, 2,566 hold buffers
   * - F1
     - e4069b7
     - wleq_partition
     - GDS
     - +34.9
     - 0
     - -8.0
     - 0
     - 0
     - 57.5%, 2,540 hold buffers at the tree
   * - F2
     - 93c3f0f
     - wleq_partition
     - GDS, whole sign-off run
     - +36.3
     - 0
     - +0.6
     - 0
     - 0
     - 57.7%; sign-off FAIL on scan_en slew, one port buffer, one unread input
   * - F3
     - fad726d
     - wleq_partition
     - GDS, SIGNOFF PASS
     - +35.0 (sign-off)
     - 0
     - +2.2 (sign-off, FF)
     - 0
     - 0
     - 58.4%, 26,406 placed cells, IR drop 0.20%, 13.28 mW
   * - F3
     - fad726d
     - wleq_slice
     - GDS, whole sign-off run (FAIL)
     - -42.0 (sign-off)
     - -231.6 (sign-off)
     - -4.8 (sign-off, FF)
     - 0 after 6 extra iterations
     - 0
     - 69.7%, 46,145 placed cells, IR drop 3.08%, 120.9 mW
   * - F4
     - a7e2e13
     - wleq_partition
     - GDS, SIGNOFF PASS
     - +30.4 (sign-off)
     - 0
     - +1.8 (sign-off, FF)
     - 0
     - 0
     - 57.2%, 24,601 placed cells, 1,028 hold cells (HB4xp67)
   * - K1
     - ed02334
     - wleq_slice
     - global route (trial on F3's partition views)
     - +0.2
     - 0
     - +5.0
     - 0
     - not routed
     - 69.7%, 46,852 cells, 529 port buffers
   * - F5
     - 4115683
     - wleq_partition
     - GDS, clean ``make signoff``, SIGNOFF PASS after its record was renewed
     - +18.4 (sign-off)
     - 0
     - +4.9 (sign-off, FF)
     - 0
     - 0
     - 57.3%, 24,707 placed cells, IR drop 0.20%, 13.23 mW
   * - F5
     - 4115683
     - wleq_slice
     - GDS after ECO, clean ``make signoff`` (FAIL on ``test_mode``)
     - +2.8 (sign-off)
     - 0
     - +9.9 func, -35.7 shift (sign-off, FF)
     - 0
     - 0
     - 69.7%, 45,382 placed cells, IR drop 0.92%, 120.4 mW
   * - F6
     - f704089
     - wleq_partition
     - GDS, clean ``make signoff``, SIGNOFF PASS
     - +27.1 (sign-off)
     - 0
     - +7.9 (sign-off, FF)
     - 0
     - 0
     - 57.5%, 13.24 mW, wire 120,650 um
   * - F6
     - f704089
     - wleq_slice
     - GDS after one ECO round, clean ``make signoff`` (OPEN: one setup endpoint, 4 slew pins)
     - -0.9 (sign-off)
     - -0.9 (sign-off)
     - +6.3 (sign-off, FF)
     - 0
     - 0
     - 69.6%, 120.3 mW; ``test_mode`` and ``shift`` hold met; flat setup -20.8
   * - F7
     - a1ed7c5, fb727b6
     - wleq_slice
     - GDS after three ECO rounds (rounds 2 and 3 resumed with ``ECO_START=2``), FAIL on 4 slew pins alone
     - +5.4 (sign-off)
     - 0
     - +6.2 (sign-off, FF)
     - 0
     - 0
     - 120.3 mW; flat setup -20.6
   * - F8
     - 54d14c8
     - wleq_partition
     - GDS, clean ``make signoff``, SIGNOFF PASS
     - +27.5 (sign-off)
     - 0
     - +6.4 (sign-off, FF)
     - 0
     - 0
     - 57.5%, 24,922 placed cells, 13.24 mW, wire 120,200 um
   * - F8
     - 54d14c8, 26139d7
     - wleq_slice
     - GDS after two ECO rounds, clean ``make signoff``; SIGNOFF PASS with ``--record``
     - +7.1 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0
     - 0
     - 70.3%, 52,024 placed cells, IR drop 0.92%, 121.0 mW; flat setup -4.5, flat hold -0.2 (FF)
   * - F9
     - 5add6df, 2dcb2fd
     - wleq_partition
     - GDS, clean ``make signoff``; FAIL on the sdc check alone (no driving cell on ``core_clk``), then SIGNOFF PASS on the same layout under 2dcb2fd's constraints
     - +35.6 (sign-off), +34.1 (2dcb2fd)
     - 0
     - +9.0 (sign-off), +8.3 (2dcb2fd)
     - 0
     - 0
     - 57.5%, 13.24 mW, wire 120,060 um
   * - F9
     - 5add6df
     - wleq_slice
     - GDS after two ECO rounds, clean ``make signoff``; FAIL on clock slew (2 pins, 85.7 ps at TT) and on the partition's verdict
     - +4.6 (sign-off)
     - 0
     - +3.7 (sign-off)
     - 0
     - 0
     - 70.3%, 120.84 mW, a buffer at each partition clock pin (27.3 ps at worst at SS); flat met in both modes at SS and FF (setup +2.5, hold +3.6 at FF)
   * - F10
     - 9a74c2b
     - wleq_partition
     - GDS, clean ``make signoff``, SIGNOFF PASS
     - +27.5 (sign-off)
     - 0
     - +6.4 (sign-off, FF)
     - 0
     - 0
     - 57.5%, 24,922 placed cells, 13.24 mW, wire 120,200 um
   * - F10
     - 9a74c2b, f36d7d0
     - wleq_slice
     - GDS after one ECO round, clean ``make signoff``; FAIL on the record alone (wire +2.4%), then SIGNOFF PASS with ``--record`` on the same layout
     - +1.1 (sign-off)
     - 0
     - +5.9 (sign-off, FF)
     - 0
     - 0
     - 70.4%, 52,299 placed cells, IR drop 0.92%, 120.84 mW; flat setup -1.4 (SS), flat hold -4.8 (FF), ``shift`` flat met
   * - L1
     - 9a74c2b
     - wleq_slice
     - placement (probe on F10's floorplan, 4 threads, same placement as F10)
     - +57.2 before legalization, -206.2 after
     -
     -
     - not routed
     - not routed
     - 91 cells moved over 10 um by legalization, up to 49.6 um, from over the south partitions into the channels
   * - F11
     - e453c5d
     - wleq_slice
     - global route of a clean ``make signoff``, stopped in detailed routing (partition as F10)
     - -36.1
     - -65.6
     - +9.3
     - 0
     - not routed
     - 70.4%; clock tree -0.1 ps, hold +8.9 ps
   * - E2
     - e453c5d
     - wleq_slice
     - ECO stage, final stage and GDS on F10's route (trial); sign-off FAIL on electrical alone (2 slew pins)
     - +8.2
     - 0
     - +9.6
     - 0
     - 0
     - 70.4%, 715 cells added in three rounds, 2 slew pins left (346.1 ps at SS, limit 320); flat met in both modes at SS and FF (setup +8.2, hold +7.1 at FF)
   * - F12
     - 2e8693b
     - wleq_partition
     - GDS, clean ``make signoff``, SIGNOFF PASS (the layout of F10)
     - +27.5 (sign-off)
     - 0
     - +6.4 (sign-off, FF)
     - 0
     - 0
     - 57.5%, 24,922 placed cells, 13.24 mW, wire 120,200 um
   * - F12
     - 2e8693b
     - wleq_slice
     - GDS after one ECO round, clean ``make signoff``; FAIL on the clock check alone (one port register 91 ps after the mean at SS, limit 60.2)
     - +2.3 (sign-off)
     - 0
     - +0.6 (sign-off, FF)
     - 0
     - 0
     - 70.4%, 52,437 placed cells, IR drop 0.92%, 120.85 mW, clock slew 37.6 ps at TT; flat met in both modes at SS and FF (setup +9.0, hold +3.4 at FF)
   * - F13
     - 8c4bdbf
     - wleq_partition
     - GDS, clean ``make signoff``, SIGNOFF PASS (the layout of F10)
     - +27.5 (sign-off)
     - 0
     - +6.4 (sign-off, FF)
     - 0
     - 0
     - 57.5%, 24,922 placed cells, 13.24 mW, wire 120,200 um
   * - F13
     - 8c4bdbf
     - wleq_slice
     - GDS after two ECO rounds, clean ``make signoff``; FAIL on one setup endpoint (``scan_in[19]`` to ``u_part_y0``), which the flow timed from another reference register
     - -4.6 (sign-off; flow +7.7)
     - -4.6
     - +10.0 (sign-off, FF)
     - 0
     - 0
     - 70.4%, 52,616 placed cells, IR drop 0.92%, 120.86 mW, clock slew 35.3 ps at TT, port registers within 30.8 ps of their mean; flat met in both modes at SS and FF (setup +5.5, hold +7.1 at FF)
   * - F16
     - 69b5112
     - wleq_partition
     - GDS, F15's layout (stages up to date on a copy of F15's build), ``make signoff`` with the mended AHB slave in the bench, SIGNOFF PASS
     - +27.5 (sign-off)
     - 0
     - +6.4 (sign-off, FF)
     - 0
     - 0
     - 57.5%, 24,922 placed cells, 13.19 mW, wire 120,202 um; F14's record compared (17 of 17); ``--release`` SIGNOFF PASS
   * - F16
     - 69b5112
     - wleq_slice
     - GDS after two ECO rounds, built again from synthesis, ``make signoff``; figures recorded by ``--record`` beside it, SIGNOFF PASS (30 checks), and ``--release`` SIGNOFF PASS
     - +4.6 (sign-off; flow +4.6)
     - 0
     - +5.9 (sign-off, FF)
     - 0
     - 0
     - 70.4%, 52,754 placed cells, IR drop 0.92%, 120.70 mW, clock slew 28.3 ps at TT, port registers within 42.6 ps of their mean; flat met in both modes at SS and FF (setup +4.6, hold +7.0 at FF); the top's figures recorded
   * - F15
     - 21c77e8
     - wleq_partition
     - GDS, ``make signoff`` on a build that started empty, SIGNOFF PASS (the figures and picture of F14)
     - +27.5 (sign-off)
     - 0
     - +6.4 (sign-off, FF)
     - 0
     - 0
     - 57.5%, 24,922 placed cells, 13.23 mW, wire 120,202 um; F14's record compared (17 of 17)
   * - F15
     - 21c77e8
     - wleq_slice
     - GDS after two ECO rounds, ``make signoff`` on a build that started empty; every check but the record passed (29 of 30); ``--record`` and then ``--release`` gave SIGNOFF PASS (30 checks)
     - +2.6 (sign-off; flow +5.0)
     - 0
     - +9.4 (sign-off, FF)
     - 0
     - 0
     - 70.4%, 52,426 placed cells, IR drop 0.92%, 120.92 mW, clock slew 37.7 ps at TT, port registers within 43.1 ps of their mean; flat met in both modes at SS and FF (setup +8.7, hold +7.0 at FF); the top's figures recorded
   * - F14
     - f086014
     - wleq_partition
     - GDS, clean ``make signoff``, SIGNOFF PASS (the layout of F10)
     - +27.5 (sign-off)
     - 0
     - +6.4 (sign-off, FF)
     - 0
     - 0
     - 57.5%, 24,922 placed cells, 13.24 mW, wire 120,202 um; figures recorded
   * - F14
     - f086014
     - wleq_slice
     - GDS after two ECO rounds, clean ``make signoff``, SIGNOFF PASS (30 checks), every project script passing
     - +7.6 (sign-off; flow +7.6)
     - 0
     - +10.0 (sign-off, FF)
     - 0
     - 0
     - 70.4%, 52,616 placed cells, IR drop 0.92%, 120.86 mW, clock slew 35.3 ps at TT, port registers within 30.8 ps of their mean; flat met in both modes at SS and FF (setup +7.6, hold +7.1 at FF); figures recorded
   * - A2
     - f086014
     - wleq_slice
     - probe: the ECO stage of a5f89b0 on F13's routed database (4 threads), stopped in round 1's route once F14 had reached the same stage
     - -24.6 before round 1
     - -79.3
     - +0.2
     - not routed again
     - not routed again
     - round 1 saw six setup endpoints, ``scan_in[19]`` among them, where F13's saw five (TNS -75.9)
   * - A1
     - a5f89b0
     - wleq_slice
     - probe: F13's final database timed with the SDC read before and after the extracted parasitics, and the final stage of a5f89b0 on F13's ECO database (4 and 5 threads)
     - +11.6 on ``scan_in[19]`` before, -3.5 after (sign-off -4.6)
     -
     - +10.0
     - not routed again
     - not routed again
     - the flow's final stage reads -3.5 ps where F13's read +7.7 ps
   * - Q2
     - 8c4bdbf
     - wleq_slice
     - probe: clock tree stage on F12's placement (5 threads)
     - -0.1
     - -0.1
     - +8.9
     - not routed
     - not routed
     - three registers beyond reach moved to leaves 5.2 to 12.8 um away, no buffer; ``far_data[80]`` at 482.0 ps at SS against the symbol registers' mean of 490.4 (F12's tree: 551.8)
   * - U1
     - 2ab5747
     - wleq_slice
     - probe: the ECO's driver upsizing on E2's last ECO database and extraction (4 threads)
     - +8.2
     - 0
     -
     - not routed again
     - not routed again
     - one driver upsized (``place7478``, BUFx2 to BUFx3); slew pins 2 to 0 (346.1 ps to 278.5 ps at ``wire19294/A``), setup unchanged
   * - Q1
     - 2e8693b
     - wleq_slice
     - probe: registers on branch nets of the tree, on F10's and F11's clock tree databases (2 and 4 threads)
     -
     -
     -
     - not routed
     - not routed
     - one register a run on a net driving 18 to 20 tree buffers (F10 57.1 ps, F11 61.4 ps at SS on placement parasitics); on F11's tree a buffer of its own takes it out of the five worst (worst 56.4 ps)
   * - S1
     - 4a442f0
     - wleq_slice
     - clock tree (trial on F9's placement and partition views), reach 60 um
     - -2.6
     - -14.2
     - +7.9
     - not routed
     - not routed
     - 3 buffers for registers beyond reach; worst register clock slew 39.6 ps at SS on placement parasitics (F9's tree: 76.1 ps at the worst pin)
   * - B1
     - bbc3e61
     - wleq_slice
     - global route (trial on F6's partition views), a buffer at each partition input
     - +0.1
     - 0
     - +9.3
     - 0
     - not routed
     - 70.3%, 4,312 partition input buffers
   * - E1
     - 8632bea
     - wleq_slice
     - ECO on F3's route (flow's extraction)
     - +1.0
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 69.7%, 189 cells added, 65 resized, 500 nets rerouted

Records: synthesis and the tap count (trial-synthesis.rst), placement of both
levels, the trial global route and the partition's trial clock tree
(trial-placement.rst), the first full pass to GDS and sign-off
(full-pass.rst), the partition's hold buffers (hold-buffers.rst), the top's power
grid for static drop (ir-grid.rst), the closure of the top with trials K1, B1, S1, L1 and E2,
probes U1, Q1, Q2, A1 and A2, the clean runs F5 to F15 and run F16 (closure.rst), and the ECO stage on F3's routed
top and its rounds (eco.rst).

Pictures
--------

``make pictures`` draws four pictures into images/ from the final databases and
the top's sign-off results in the build folder. It never starts a build, and
``PICTURE_STAGE=place`` draws the two unit pictures from the placed databases
instead. Each picture's figures go to ``build/pictures`` beside its raster data.

* ``wleq_partition_final.png`` and ``wleq_slice_final.png`` show the standard
  cells by unit, without fill, taps or the power grid. Flip-flops and clock
  gates carry their unit in the instance name, and the flip-flops named at a
  level's own top are the partition's pin registers and the top's reset
  pipeline. Every other gate takes the unit most common among its neighbours on
  signal nets of at most 32 pins, spreading out from the flip-flops one gate
  level at a time, and a tie goes to the unit listed first. Clock tree buffers
  are grey. At the top, the partitions are outlined and the SRAM inside each is
  dashed.
* ``wleq_slice_congestion.png`` shows, for each 2.4 um tile, the routed signal
  wires against the tracks that the power grid and the partitions' obstructions
  leave free, in the busier of the two directions. Each wire takes one track of
  its layer. The global router's 25% layer adjustment is not applied, so the
  shares read lower than its usage report.
* ``wleq_slice_ir_drop.png`` shows sign-off's static IR result for VDD and VSS
  on one scale, the worst node of each 2.4 um tile. The top's analysis sees each
  partition as one node, so the partition is filled with that node's value. The
  worst node is marked, and the crosses are the supply points of
  ``signoff/wleq_slice.toml``.

The pictures of run P1 (``*_place.png``) were drawn by ``scripts/layout_picture.tcl``
as it stood at commit d63c144, and are kept as they were.
