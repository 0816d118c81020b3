ECO stage on the routed top
===========================

The ECO stage runs between routing and the final stage (``make eco-slice``,
``scripts/eco.sh``). It repairs slew, setup and hold on extracted parasitics, moves
only the new and resized cells, and routes again only the nets whose pins changed
or moved. The final stage then reads ``eco.odb``. Where nothing violates, the stage
only fills the routed database, and the partition's figures came out as before
(+35.0 ps setup, +2.2 ps hold, 58.4% utilization).

Why the first ECO restarted the router
--------------------------------------

The ECO tried in F1 extracted the routed partition in the same session that then
repaired and routed it, and the router stood at 554,600 violations after its first
pass. Extraction rewrites the wire of every net and drops the router's patches.
Read back, the partition's 26,828 wires had all changed (229 wire entries fell to
99 on the first net), and the router's own checker found the layout broken
everywhere::

    drt::check_drc on route.odb                   309 markers
    the same after extract_parasitics      over 68,921 markers (capped at 10,000 a type:
                                           Short, Min Area, Rect Only, Metal Spacing, ...)

The router keeps every net that has a wire and counts every marker in its windows,
so it had to repair all of them. The stage now extracts in a session of its own
(``flow/common/extract.tcl``), which writes a SPEF and no database. The ECO session
reads the SPEF once for each corner. The extraction that reports the result runs
only after ``eco.odb`` has been written.

Two more traps came up on the way. Buffer removal during setup repair stopped the
incremental global route with GRT-0703, because merging two nets needs the global
routes that detailed-routed nets no longer have. Setup repair now runs with
``-skip_buffer_removal``. Also, ``make -o route.odb eco-slice`` in a build folder
holding copies still walks the stages behind the route and rebuilt the partition
from synthesis, so the run below called ``scripts/eco.sh`` directly.

E1: the F3 top
--------------

Run on the F3 ``route.odb`` of the top on 4 threads, with the flow at commit
8632bea. No pin lost its access point (DRT-1231), so the first route attempt was
the only one.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - F3 routed
     - after the ECO
   * - setup WNS at SS
     - -42.0 ps
     - +1.0 ps
   * - setup TNS
     - -238.0 ps
     - 0
   * - setup endpoints missed
     - 20
     - 0
   * - hold at FF
     - -4.8 ps
     - +4.1 ps
   * - hold endpoints missed
     - 10
     - 0
   * - pins over the slew limit (worst)
     - 76 (711.7 ps on ``u_error_input.east_data[35]``)
     - 0
   * - router violations
     - 0
     - 0
   * - utilization
     - 69.7%
     - 69.7%

The worst paths before and after::

    -42.0  u_tap_engine_x.part_update[1]$_SDFF_PN0_ -> u_tap_engine_x.g_unit[5].cluster_sum[7]$_DFF_P_
     +1.0  u_tap_engine_x.part_update[2]$_SDFF_PN0_ -> u_tap_engine_x.g_tap[36].accumulator[5]$_SDFFE_PN0P_
     -4.8  u_ahb_slave.hrdata[18]$_SDFF_PN0_ -> u_ahb_slave.hrdata[3]$_SDFF_PN0_          (hold, FF)
     +4.1  u_core_regs.radius2[6]$_SDFFE_PN0P_ -> u_error_input.drop_y_count[4]$_SDFFE_PN0P_  (hold, FF)

What changed (``reports/eco_changes.txt``)::

    cells added 189, resized 65, moved 0, removed 0
    nets to reroute 500 of 49524, wires destroyed 311, by the global router alone 0

The electrical repair added 60 buffers (52 on long wires, 8 for load slew) and
resized 60 cells, setup repair swapped the Vt of 5, and hold repair added 129
buffers for the 132 endpoints under the 5 ps margin. Legalization moved only these
cells (254, at most 41 um), and no unchanged net lost its wire. The router's passes::

    Number of violations = 3428.     first pass, incremental (18:57)
    Number of violations = 274.      (18:34)
    Number of violations = 242.      (3:20)
    Number of violations = 10.       (2:49)
    Number of violations = 0.        (0:33)

Runtime was 52 minutes in all. Extraction took 45 s, the repair session under
2 minutes, and the routing session 50 minutes, with pin access at 4 minutes and
detailed routing at 44. The first two passes walk the whole die however small the
change, so they set the cost. Memory peaked at 16.9 GB. The final stage on
``eco.odb`` read the same +1.0 ps and +4.1 ps, with no slew or capacitance
violator.

Rounds
------

In run F6 the stage's one round repaired setup to +0.6 ps on estimated wires;
once routed and extracted, one endpoint read -0.9 ps and four pins were still
over the slew limit, and the top's sign-off failed on exactly those. The stage
now runs up to three rounds (``scripts/eco.sh``). The first repairs
``route.odb`` on its extraction; each later one repairs the ``eco.odb`` and
``eco.spef`` that the round before wrote. A round that finds no violation only
fills and ends the stage. Setup is repaired to a margin of 5 ps
(``eco_setup_margin`` in ``flow/common/eco_common.tcl``). Each round's figures
go to ``reports/eco_summary.txt`` under ``round N``, and its changes to
``reports/eco_changes_N.txt``.

The first two-round run, F7, stopped in its second round::

    [ERROR EST-0104] inconsistent parasitics state

``eco.odb`` is filled, where ``route.odb`` is not, and the round removed the
fill after it had read the SPEF. OpenROAD's estimator then held changes it had
not seen, and repair refuses to start on those. The fill now goes before any
parasitics are read. ``ECO_START=2 scripts/eco.sh`` resumes a stage at its
second round on the database and extraction that the first wrote.

F8 ran all three rounds in one ``make signoff`` with the fix. Round 1 took
the top from -40.2 ps (78 endpoints, 10 slew pins) to -3.2 ps; its detailed
route stopped once on DRT-1231 (``u_symbol_output.sym_data[119]``'s SE pin had
no access point), and the retry, which also reroutes that pin's net, routed
with no violation. Round 2 took setup to +7.1 ps with 5 cells, and round 3
found nothing to repair and ended the stage. Sign-off then read setup +7.1 ps
and hold +9.7 ps on the result (``closure.rst``, Run F8).

Not checked
-----------

* The sign-off run was not repeated on the ECO layout, so the setup margin of
  1.0 ps is only the flow's own figure. In F3 the flow and sign-off agreed on the
  worst setup path to 0.1 ps.
* The hold repair met its 5 ps margin on estimated wires, and 4.1 ps is what
  remained once extracted.
* The retry on DRT-1231 did not run in E1, since no pin lost its access there;
  it ran in F8 (above).
* The stage does not touch F3's other sign-off misses (the ``hrdata`` clock
  slew, the ``hwdata`` port buffers and IR drop). Sign-off's output delay miss
  on ``sym_data[43]`` uses port budgets that the flow does not apply, so only a
  sign-off run can tell whether it is gone.
