Trial placement of both levels
==============================

Run P1 is ``make all`` at commit 293bccf: both levels from synthesis through
floorplan, power grid, scan swap and stitching, global placement, repair and
detailed placement, and the partition's abstract and timing views in between.

.. image:: images/wleq_partition_place.png

.. image:: images/wleq_slice_place.png

.. list-table::
   :header-rows: 1

   * - Level
     - WNS
     - TNS
     - Hold (ideal clocks)
     - Utilization
     - Scan
   * - wleq_partition
     - +49.2 ps
     - 0
     - -7.7 ps
     - 53.9% of 98 x 90 um
     - 2,111 flip-flops on 4 chains of 527 to 528
   * - wleq_slice
     - +113.2 ps
     - 0
     - -7.3 ps
     - 71.0% of 464.2 x 242.2 um
     - 7,440 core flip-flops on 12 chains of 606 to 616, 58 on the fabric chain

The partition's worst path is the window register into the product stage::

    Startpoint: win_data_q[13]$_DFF_P_
    Endpoint: u_filter.product[502]$_DFF_P_
                                  49.2   slack (MET)

followed by the error unit's Booth digits into the error register (+64.5 ps) and
the error register into the gradient register (+72.4 ps). The partition's logic
gathers at its south edge, where all 963 signal pins are, and leaves the north of
the outline nearly empty (picture above). That is worth a look before routing:
the RAM's pins face west along its whole height.

At the top the worst path is ``win_valid`` into the sequence counter (+113.2 ps).
An earlier run of the same flow, with the south pins kept to the end strips,
missed by 128 ps on the crossing bound from the AHB bundle registers to the X
tap accumulators, a path that the handshake gives more than two core periods. The
pins went back to the channel mouths and the bound stayed at one core period.

Hold is not repaired before the clock tree. The worst hold paths are a scan input
into a partition configuration register and a west window bit into the west
register, both from ports with a minimum input delay of zero.

``scripts/check_floorplan.tcl`` passed on both placed databases (utilization,
halos, pin sides, macro orientation, channels at most 12 um, scan chains,
routing layers), and ``signoff run --early`` gave SIGNOFF PARTIAL with no failure
at both levels. Not run yet: clock trees, routing, extraction, and every sign-off
check that needs a routed database.

Trial global route
------------------

Run G1 is ``make groute-partition groute-slice`` on the P1 databases, with the
kit's usual 0.25 reduction on every layer and each level's own layers (M2 to M6
in the partition, M2 to M7 at the top). It was run to learn early whether the
60 um spine carries the top's signals (review finding R1), before any clock tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Overflow
     - Busiest layers
     - WNS on the routes
   * - wleq_partition
     - 0
     - M3 33.7%, M2 31.4%
     - +4.3 ps
   * - wleq_slice
     - 0, after 7 extra iterations
     - M4 32.3%, M6 31.5%, M2 31.3%; M7 0.8%
     - +19.5 ps

The top's first pass overflowed and the router's extra iterations cleared it,
so the spine stays at 60 um and the two-beat fallback is not needed for now. With
no overflow left the router wrote no congestion map. The usage figures cover the
whole die, partitions included, so the spine itself is fuller than they show.
The partition's slack drops from +49.2 to +4.3 ps on the routes, in the error
unit's stage from the Booth digits to the error register::

    Startpoint: u_error.digit_negative[0]$_DFF_P_
    Endpoint: u_error.update_error[13]$_DFF_P_
              4.3   slack (MET)

Trial clock tree of the partition
---------------------------------

Run C1 is ``make cts-partition`` on the P1 partition: the tree through the
partition's four clock gates with LVT buffers and a BUFx12 root, the SDC read
again with the tree built, then setup repair at SS and hold repair at SS and FF
with 5 ps of margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1 (placed)
     - C1 (clock tree)
   * - WNS at SS
     - +49.2 ps
     - +21.6 ps
   * - hold, worst of SS and FF
     - -7.7 ps (ideal clocks)
     - +4.7 ps
   * - utilization
     - 53.9%
     - 57.2%
   * - clock buffers
     -
     - 267
   * - hold buffers
     -
     - 2,566

The tree builder put the RAM and the four clock gates on a separate macro tree
(``Clock net "core_clk" for macros has 5 sinks``). report_clock_skew reads 205 ps,
but that figure is taken between a gradient flip-flop (272 ps of latency) and the
clock pin of its own gate (103 ps), which sits higher in the tree by design, so it
says little about the skew between registers. The 2,566 hold buffers were not
broken down by endpoint in this run. The worst hold path ends at the RAM, whose
inputs need 50 ps of hold, and the closing notes on asap7 advise taking the RAM's
clock pin off the macro tree and hanging it on the register tree. A second run
with ``-balance_levels`` gave the same figures. Finding where the hold buffers go
is the next step for this stage. The top
has no clock tree yet.
