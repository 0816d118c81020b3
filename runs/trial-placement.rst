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
