Design review
=============

The plan was reviewed once before design work, against the requirements alone,
by working concrete cases through it. Each finding below keeps its failing case,
its severity, the fix now in the specification and the test or run that covers
it. R12 to R14 came from a later review of the design, and R15 and R16 from a
review of the tap engine that takes each update in three parts, which came after
the plan was reviewed. The status column says what has been run so far and with
what result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A 45 um spine has 1,230 usable M4 and M6 tracks against about 1,250
       signals beside a tap engine (1,560 if the pair adders drift to the engine).
     - high
     - Spine of 60 um (outline about 480 x 245 um). Pair adders in the spine
       between the two partitions of a column. Two-beat gradient and tap transfer
       as the fallback (loop 12 of 12).
     - First top global route: overflow and congestion map in runs/.
     - closed: the routed top (run F3) has no global-route overflow after six extra iterations (M4 29%, M6 24%, M7 1.6%) and no router violation. The two-beat fallback no longer fits the loop (13 of 12), since the tap engines take each update in three parts.
   * - R2
     - The kit's RAM model ORs each write into the old word and starts at X, so
       the first CMA update reads X and every symbol goes X. After 2048 windows
       each word is the OR of two windows.
     - high
     - Own overwriting model (``rtl/fakeram_256x128_model.sv``) named as the
       macro's model at both levels. No read of a word not written since the core
       reset.
     - Testbench run ``workload`` (over 2048 windows of random data);
       gate simulation of the final netlists.
     - passes: ``workload`` (2,336 windows) and ``dd`` at commit 293bccf; gate simulation of the synthesized netlists passes; final netlists not built yet.
   * - R3
     - "Each update starts from taps that include the previous one" is false at
       full rate. A model built on it mismatches from the second update.
     - medium
     - Stated as a delayed LMS by one update. Taps switch by cycle in RTL and
       model. Largest stable step derived for this delay.
     - Runs ``workload`` (full rate) and ``gaps`` (``win_valid`` gaps of 1 to 4
       cycles), compared bit exactly with the model.
     - passes: ``workload`` and ``gaps`` at commit 293bccf.
   * - R4
     - A core reset alone during an access leaves ``hreadyout`` low forever; a
       fabric reset alone clears the bundle while the core captures it; a
       one-cycle ERROR breaks AHB-Lite.
     - high
     - Four-phase handshake, request raised only with the acknowledge seen low.
       Bundle registers without reset. Pending access ended with the two-cycle
       ERROR when the core reset asserts. Reset minimum length covers both
       synchronizers and a round trip.
     - Runs ``reset_core``, ``reset_fabric`` and ``reset_both``; AHB protocol
       assertions in every run.
     - passes: the three reset runs and the assertions in all eight runs at commit 293bccf.
   * - R5
     - With synchronous resets behind clock gates, the gated registers never see
       an edge during reset and keep X; the first ``tap_load`` broadcasts X.
     - high
     - ``wleq_clock_gate`` ORs the domain's reset into its enable.
     - Four-state reset simulation (no control output unknown after reset); gate
       simulation from random starts.
     - passes on the RTL (``scripts/reset_xcheck.sh``, which fails with the reset taken out of the clock-gate enable); gate simulation of the synthesized netlists passes; final netlists not built yet.
   * - R6
     - Rounding without saturation: an accumulator at 0x7F800 rounds to -128, a
       gradient at 0x7FFFF wraps, the CMA error of about 2^22 wraps in 8 bits.
     - high
     - Saturation at every rounding and accumulation: symbols, error,
       gradients, accumulators, rounded taps.
     - Run ``sat``, directed to both limits of each, checked against the model.
     - passes: ``sat`` at commit 293bccf.
   * - R7
     - DD errors across a core reset: a tag from before the reset passes the age
       test and is paired with a new or never-written window.
     - medium
     - Accepted age also bounded by the windows taken since the core reset,
       saturating at 2048. Others refused and counted.
     - Run ``dd``: core reset alone during DD traffic with tags continuing across
       it, drop counters read back.
     - passes: ``dd`` at commit 293bccf.
   * - R8
     - A configuration budget of about 40 pins is short of the 51 needed.
     - low
     - 51 configuration pins (mode 2, update enable 1, three radii of 16).
     - Partition pin count in the floorplan report.
     - closed: 51 configuration pins; 963 partition signal pins on the spine edge (check_floorplan, run P1).
   * - R9
     - The top's own logic was estimated at 14,000 cells, where its registers
       alone suggest 20,000 to 24,000.
     - medium
     - The first synthesis counts the top, and the plan takes that count.
     - First synthesis cell counts in runs/ and the README.
     - closed: the top synthesizes to 39,679 cells (37,290 without buffers and ties) at commit 18a67fb, under the ceiling of 42,000 (sign-off ``size``); it was 54,742 at run P1.
   * - R10
     - Unbalanced chains: partitions about 525 flip-flops, top core chains about
       1,750.
     - low
     - Twelve top core chains and one fabric chain, ``scan_in[44:0]`` and
       ``scan_out[44:0]``.
     - Scan shift simulation through every chain, with chain lengths.
     - closed: the scan shift simulation flushes 4 partition chains (527 to 528) and all 45 chains through the routed top (run F3).
   * - R11
     - Vt recovery to 35% of logic cells alone leaves the top near 24% RVT of all
       cells.
     - medium
     - Count every standard cell of the final netlist, flip-flops and clock
       buffers included, physical cells left out. Recovery stops at 35%.
     - Vt count script at both levels on the final netlists.
     - closed: 82.8% RVT in the partition and 70.7% in the top's final netlists, no SLVT (run F3), so no Vt recovery is needed.
   * - R12
     - The bus master shares ``fabric_rst_n`` and starts a write in the first
       cycle after the pin rises, while the slave's synchronized reset lasts
       four more edges. ``hreadyout`` is high in reset, so the write ends with OKAY
       and is lost, and an ID read returns 0.
     - high
     - ``hreadyout`` low while the slave is in reset. A flip-flop without reset
       records a transfer taken meanwhile, which ends with the two-cycle ERROR
       after the reset. Five edges in reset with ``hready`` low clear it.
     - Runs ``reset_fabric`` and ``reset_both`` (response in and after reset,
       AHB protocol checks); four-state reset run; a directed run with
       ``hready`` high from another slave during the reset.
     - fixed: run ``fabric_release`` ends transfers taken in the first four cycles after the pin rises with ERROR and carries out later ones; all twelve runs and the four-state reset run pass at commit 1056a53. The slave departs from the AHB-Lite convention of ``hreadyout`` high in reset.
   * - R13
     - An error returned 200 cycles after its symbols, across a 50-cycle core
       reset, carries a tag of a window taken since the reset. It passes the
       age rules and updates the taps with the wrong window.
     - medium
     - The carrier recovery returns each error within 2,000 cycles of its
       symbols. ``core_rst_n`` is held low for at least 2,048 core cycles, so
       every error from before the reset arrives during it and is ignored.
     - Runs ``dd``, ``reset_core`` and ``reset_both`` with every core reset at
       the new minimum, ``dd`` with errors returned across the reset; a
       directed run with a delayed error across a reset.
     - fixed in the specification: run ``dd_reset`` (errors 200 and 2,000 cycles late across two resets of the minimum length) passes at commit dfba81f.
   * - R14
     - Decision-directed mode with one window in eight cycles. The error for
       window 64 returns 40 cycles after its symbols, when only five more
       windows have been counted, so its age of 5 is under the old lower bound
       of 10 and it is dropped. Every later error is dropped too and adaptation
       stops, because the bound compared a window count with a latency in
       cycles.
     - high
     - A tag is refused as too new only while its window is still in the
       partition's filter pipeline (the last four windows that the window
       register took). The other age rules stay.
     - Run ``dd_gapped``; the model check on gapped errors; run ``dd`` at
       ages 4 and 5.
     - fixed: ``dd_gapped`` accepts all 80 update errors and passes at commit dfba81f; with the old rule the model check and the run fail.
   * - R15
     - A ``CTRL`` write during traffic changes both step shifts from 2 to 9 and
       acts at core edge 2174, where part 0 of an X update loads (X loop edge 7,
       Y loop edge 6). X parts 0 and 1 (edges 2174 and 2175) and Y part 0 (2175)
       take the update with ``mu`` = 2, X part 2 (2176) and Y parts 1 and 2
       (2176 and 2177) with ``mu`` = 9. ``TAP_X[1]`` then reads 0xFFFFBE25, where
       one step shift for the whole update gives 0xFFFFB100. Each part takes the
       step shift that ``CTRL`` held two edges before its accumulator loads,
       while the model takes one for the whole update at loop edge 2, so the two
       disagree for a write acting at X loop edges 2 to 7 in the X cluster and 3
       to 8 in the Y cluster. The interface allows the change only after 20
       cycles without windows or errors, which a line without backpressure
       cannot give, and states no outcome for a write that meets an update.
     - medium
     - The specification (Adaptation loop) and the interface (Where requests
       meet) state the outcome: every part takes the step shift that ``CTRL``
       holds after loop edge 5, 6 or 7 of its own cluster, two edges before the
       part loads. A write at loop edge 6 or 7 of a cluster's update (X loop
       edges 6 and 7 for X, 7 and 8 for Y) splits that update between two step
       sizes, and the next update uses the new one throughout. The model follows
       the same rule. The quiet-line rule now covers only the mode, the update
       enable and the radii. The RTL is unchanged.
     - Run ``ahb``: with the line running in CMA mode, ``CTRL`` writes that
       change both step shifts act at X loop edges 5, 6, 7 and 8 of an update, and
       one tap of each part of both clusters is read back once the update has
       landed. The case generator checks that the writes split the X update at 6
       and 7 and the Y update at 7 and 8. The model check
       ``test_step_shift_per_part`` works the failing case above.
     - fixed: run ``ahb`` passes at commit 4cf7931. With the model's old rule (one
       step shift for the whole update at loop edge 2) the same run fails at
       ``sym_data`` in core row 3251, ten rows after the write at X loop edge 5,
       and a case with one write alone fails at each of X loop edges 5 to 8 and
       passes at 9. The generator's split check and the model check also fail on
       the old rule.
   * - R16
     - The requirements' loop ends when the updated taps are in use in every
       partition, which is part 2 of the update at loop edge 11. The bench figure
       ``adapt_loop_cycles`` is taken at the first symbols that change, which
       part 0 makes, so run ``workload`` prints 9 and the sign-off goal of at
       most 12 is held against part 0 alone. Windows whose only nonzero sample
       is X sample 5 (I = 31) put one tap of each part on its own symbol
       position. After an update window they show parts 0, 1 and 2 first in use
       in windows 11, 12 and 13 after it (loop 9, 10 and 11), in both clusters.
       The design meets the limit, but the figure handed over is not the one
       required.
     - low
     - The workload repeats the update window in the 9th to 15th cycles after
       it, with no other update window among the repeats. The bench takes
       ``adapt_loop_cycles`` at the last change of each partition's lane over
       the repeats and reports the latest of the eight, which part 2 makes. The
       specification (Adaptation loop) defines the figure that way, and the
       README gives 11 to the last part (9 and 10 for parts 0 and 1).
     - Run ``workload`` (figure); the case generator's check that the repeats
       change 11, 12 and 13 cycles after the update window and that every lane
       last changes at 13.
     - fixed: run ``workload`` prints ``adapt_loop_cycles`` 11, with 11 in each
       of the eight lanes, at both levels at commit 4cf7931, against the goal of
       12. The generator's check fails on a model that puts every tap in part 0
       (a change in cycle 11 alone).

Cases that held in the same review, each simulated on the RTL at commit 263da79
against the model. Part 2 is in use 11 cycles after its own cluster's symbol, and
12 cycles after the X symbol when the Y cluster's part 2 of the same update window
is counted, so the loop meets the limit of 12 either way. An update window meets a
partly landed update when 3 or 4 idle cycles fall among its eight windows. The
linearized loop with part 0, or parts 0 and 1, already in use stays stable up to a
gain ``g`` of 1.03 and 1.14 at the least over 150 random input covariances of the
40 taps, and no two-tap case falls below 1. So the bound for a delay of one update
(``g`` below 1) covers taps of mixed age, also when the pattern changes from one
update to the next. In the bit-exact model with the workload's line signal, 11 and
12 cycles per eight windows settle at the same CMA dispersion as full rate for
``mu`` 4 to 2 (about 0.1 of ``radius0``), lie between delay 1 and delay 0 at
``mu`` 1 (0.142 and 0.133 against 0.154 and 0.133), and fail with every pattern
when ``mu`` is 0. The RTL matches the model over 80 such bursts of each pattern at
``mu`` 1. AHB writes and reads of a tap on its part's edge or on an earlier edge
of the update are covered by run ``ahb``, which passes. A tap is one register, so
no read returns a half-updated tap. Clearing the update enable at X loop edges 6
to 10 lets the update finish in all three parts. A core reset whose first edge in
reset falls on X loop edges 6 to 11 of an update (before part 0, between parts,
after part 2) leaves every tap at its reset value, and the symbols and updates
after it match the model. These cases fit into runs ``gaps``, ``ahb`` and
``reset_core``.
