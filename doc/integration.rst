Whirligig-WLEQ slice integration
================================

A chip with a 400ZR line places eighteen copies of the slice, ``wleq_slice``,
each a hard block that equalizes one eighteenth of the line. Inside each slice
sit eight hardened ``wleq_partition`` blocks in two rows around a 60 um spine,
and the slice's own logic (window distribution, gradient sums, tap engines and
the AHB-Lite slave) fills the spine and the end strips. This note gives what a
chip team needs to place, supply, clock, reset, time and test the slice. The
function and the register map are in the Whirligig-WLEQ slice specification and
the Whirligig-WLEQ interface description.

Every figure below names the run it comes from. Run F5 is one ``make signoff``
from a clean checkout at commit 4115683: both levels built from RTL to GDS by
the flow, with the sign-off run of each level. Neither level is signed off in F5.
Run F14, one ``make signoff`` from a clean checkout at commit f086014, signs off
both levels with flat timing met, and run F16 does the same on the current RTL
(see Sign-off status). Figures from F14 and
other runs are named as such, and figures that rest on the SRAM's typical-only
model are marked as estimates.

Outline and floorplan
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - slice outline
     - 464.16 x 242.16 um (112,401 um2, 1.92:1), core margin 1.08 um
   * - partition outline
     - 98 x 90 um (8,820 um2), eight copies
   * - north row, west to east
     - ``u_part_x0``, ``u_part_x1``, ``u_part_y0``, ``u_part_y1``, placed R0
   * - south row, west to east
     - ``u_part_x2``, ``u_part_x3``, ``u_part_y2``, ``u_part_y3``, placed MX
   * - spine between the rows
     - 60 um, full width
   * - channels between partition columns
     - 10 um, repeaters and clock buffers only
   * - west and east end strips
     - 20 um, port registers
   * - eighteen slices
     - 2,023,218 um2 of outline before any spacing between slices

Signals route on M2 to M7. The supply mesh takes M8 and M9 over the whole
outline, as VDD and VSS straps 1.7 um wide with 1.0 um between them, so each
net has a strap every 5.4 um. The 1.0 um gap is the wide-metal spacing of both
layers, which leaves no room for the chip's wires over the slice on M8 or M9.

Pins
----

Signal pins sit on three edges. The north edge has none.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span along the edge (F5)
   * - west
     - ``win_valid``, ``win_data[287:0]``
     - 289
     - M4 and M6
     - y = 88.0 to 241.4 um
   * - east
     - ``sym_valid``, ``sym_tag[10:0]``, ``sym_data[127:0]``, ``err_valid``,
       ``err_tag[10:0]``, ``err_data[127:0]``
     - 280
     - M4 and M6
     - y = 85.3 to 154.4 um
   * - south
     - clocks, resets, AHB-Lite, ``scan_en``, ``test_mode``, ``scan_in[44:0]``,
       ``scan_out[44:0]``
     - 182
     - M5 and M7
     - see below

Pins are 0.084 x 0.024 um on M4, 0.069 x 0.032 um on M6, 0.024 x 0.084 um on
M5 and 0.032 x 0.069 um on M7, except ``core_clk``, which is 0.024 x 0.240 um
on M5 centred at x = 232.140 um, the middle of the south edge. The south
partitions cover that edge except the end strips and the channels, so the south
pins stand in five gaps:

.. list-table::
   :header-rows: 1

   * - Gap (x, um)
     - Pins (F5)
     - M5, M7
   * - west end strip, 0 to 21.17
     - ``scan_en``, 10 ``scan_in``, 10 ``scan_out``
     - 16, 5
   * - first channel, 119.17 to 129.17
     - ``core_rst_n``, ``test_mode``, 10 ``scan_in``, 10 ``scan_out``
     - 20, 2
   * - centre channel, 227.17 to 237.17
     - ``core_clk``, ``fabric_clk``, ``fabric_rst_n``, every AHB-Lite port,
       13 ``scan_in`` and 13 ``scan_out`` (chain 44 among them)
     - 58, 57
   * - third channel, 335.17 to 345.17
     - 10 ``scan_in``, 11 ``scan_out``
     - 2, 19
   * - east end strip, 443.17 to 464.16
     - 2 ``scan_in``, 1 ``scan_out``
     - 2, 1

The fabric domain's pins (the AHB-Lite ports, ``fabric_clk``, ``fabric_rst_n``
and scan chain 44) stand together at the mouth of the centre channel beside
``core_clk``, so the fabric registers and their clock tree stay in one place.
To fit 115 pins into 10 um the south edge takes M7 as well as M5. One pin,
``scan_in[21]``, sits on the third channel's east edge at x = 345.168 um, below
the corner of ``u_part_y3``.

The pin placer sets the order within each edge in every run, so positions may
move until the chip's floorplan fixes them. The flow places the pins a second
time once the scan chains are stitched, so that each scan pin sits near the
flip-flop or partition pin it meets, and the scan pins move with the chains.
The exact positions of run F5 are in the hand-off's GDS and in the routed DEF.

Some inputs are never read: ``haddr[1:0]``, ``hsize[2:0]``, ``htrans[0]`` and
``hwdata[31:20]``, because every register is a 32-bit word of at most 20 bits,
and sample 0 of each polarization (``win_data[11:0]`` and
``win_data[155:144]``), which the filter does not use at ``TAPS`` = 5. They load
nothing, so the chip may tie them or leave them on its bus.

Power
-----

The supply pins are the M9 straps, 86 for VSS and 85 for VDD, each 1.7 um wide
and running from y = 1.07 to 240.85 um. VSS straps are centred at
x = 2.08 + 5.4k um for k = 0 to 85, and VDD straps at x = 4.78 + 5.4k um for
k = 0 to 84 (run F5). Below them the slice has horizontal M8 straps of the same
width and pitch, and M7 straps 0.544 um wide every 5.4 um for each net. Every M7
strap crosses each M6 supply pin of its net on the partitions below it, with a
via array at each crossing. The slice's own rows have M1 and M2 rails with M5 and
M6 straps. The grid is derived in the specification (Power, Top power grid).

Bumps
~~~~~

Sign-off feeds the slice at its bumps, and the chip's bump map must match. The
bumps stand on a 50 um grid centred on the die, 9 columns by 4 rows, with the
first at (32.08, 46.08) um. VDD and VSS alternate like a checkerboard (VDD where
row plus column is even), so each slice has 18 VDD and 18 VSS bumps, 648 in all
for eighteen slices. Each bump is moved onto the nearest M9 strap of its net, at
most 2.4 um away, and its 16 um pad feeds the strap at four points 4 um apart.
The first bump, for example, feeds the VDD strap at x = 31.78 um at
y = 40.08, 44.08, 48.08 and 52.08 um.
``scripts/bump_sources.tcl`` derives the points from the grid stage's database
and prints the ``[power]`` table of ``signoff/wleq_slice.toml``. On F5's grid it
prints that table unchanged.

Drop and current
~~~~~~~~~~~~~~~~

The static drop limit is 2.5% of the 0.7 V supply (17.5 mV), measured from the
bump points, so the package and the bumps are outside it. The specification
shares it as 0.5% (3.5 mV) inside a partition and 2.0% (14 mV) in the top,
because the two drops add.

.. list-table::
   :header-rows: 1

   * - Figure
     - Share
     - F5
   * - drop inside a partition
     - 0.5%
     - 0.20% (1.42 mV) on VSS, 0.19% (1.30 mV) on VDD, estimate
   * - drop in the top, VSS
     - 2.0%
     - 0.92% (6.44 mV) at ``u_part_y1``, estimate
   * - drop in the top, VDD
     - 2.0%
     - 0.89% (6.25 mV) at ``u_part_y2``, estimate
   * - power of one partition at the workload (TT)
     -
     - 13.23 mW, of which 6.38 mW in the SRAM, estimate
   * - power of one slice at the workload (TT)
     -
     - 120.4 mW, of which 105.9 mW in the eight partitions, estimate

At 120.4 mW a slice draws about 172 mA, or 9.6 mA through each VDD bump, and
eighteen slices take about 2.2 W (3.1 A). These are estimates, since the SRAM's
power comes from its typical model alone. The top's worst nodes lie on the
partitions' M6 pins, on the vertical centre line of a partition, where sign-off
draws each partition's current. In run F3, with M7 straps every 10.8 um and a
mesh of 1.6 um M8 and M9 straps every 21.6 um, the top read 3.08% on VSS.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Source
   * - ``core_clk``
     - 1.203 ns (831.16 MHz, 59.84375 GBd over 72)
     - 10 ns
     - the chip's core clock, the same for every slice
   * - ``fabric_clk``
     - 2.5 ns (400 MHz), asynchronous to ``core_clk``
     - 10 ns
     - the clock of the AHB-Lite fabric that serves the slice

The constraints carry 36 ps of setup and 8 ps of hold uncertainty on both
clocks, with 5% on-chip variation. The chip's jitter at the slice's pins must
fit in that uncertainty. Every input, the clocks included, is timed as driven by
a ``BUFx4_ASAP7_75t_R``.

Insertion delay
~~~~~~~~~~~~~~~

The slice's own trees start at its clock pins. The table gives the mean arrival
at the top's own registers, which is the point the port budgets count from, and
the spread at SS.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean, SS
     - Mean, TT
     - Mean, FF
     - Earliest and latest register, SS
   * - ``core_clk``
     - 439.8 ps
     - 326.5 ps
     - 263.5 ps
     - 382.0 to 501.5 ps
   * - ``fabric_clk``
     - 135.7 ps
     - 98.6 ps
     - 78.1 ps
     - 120.5 to 154.1 ps

The means come from the sign-off run of F5. The spread was read from F5's final
database and parasitics at SS with the flow's own timer, as the earliest arrival
(with the early derate) and the latest (with the late derate) over the top's
registers. ``core_clk`` also reaches the eight partitions, at 215.3 ps
(``u_part_x1``) to 274.1 ps (``u_part_x3``) at a partition pin at SS, and each
partition adds its own tree, 201.3 ps on the mean at SS (173.3 to 244.8 ps, the
SRAM's clock pin the latest). The fabric registers sit together at the centre
channel, and their tree reaches all of them within 33.6 ps at SS.

Resets
------

Both resets are active low, asserted asynchronously at the pin and released
through a two-flop synchronizer in their own domain. The synchronized reset then
passes further registers in its domain, so every register of the domain enters
and leaves reset on one clock edge. Both clocks must run while a reset pin is low.

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Minimum low time
   * - ``core_rst_n``
     - ``core_clk``
     - 2,048 cycles (2.464 us)
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - 30 ns (12 cycles)

The core reset must outlast the error return (see below). The carrier recovery
may send an error up to 2,000 cycles after its symbols, and an error from before
the reset must meet the core still in reset, or its tag could match a window
taken since. 1,999 cycles would be enough, and 2,048 leaves a margin.

Counting rising edges of the pin's own clock after the pin changes:

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain
     - Fabric side
   * - pin falls
     - in reset from the 4th edge
     - in reset from the 3rd edge, ``hreadyout`` and ``hresp`` low from the
       cycle after it
   * - pin rises
     - out of reset at the 6th edge, and the window and error presented in the
       cycle that ends with it are the first taken
     - works from the 5th edge, ``hreadyout`` high from the cycle after it
       (after a transfer taken in reset, ``hresp`` high with ``hreadyout`` low
       in that cycle and both high in the next), first transfer taken at the
       6th edge

The slave loads a write's data at the edge that ends its first data-phase cycle
and raises the request no earlier than the edge that ends the 4th. A bus master on
the same ``fabric_rst_n`` clears its write data in reset, and a fall of the pin up
to the 2nd data-phase cycle puts the slave in reset before that edge. So a write
met by a fabric reset leaves its register at the old or the written value.

The two resets are independent, so they may be released in either order. A register
access reaches the core only once the fabric side sees the core out of reset, and it
acts on that at the third fabric edge after the core leaves it (two synchronizer
edges and the acting edge). An access started before that ends with the AHB ERROR
response and writes nothing, so software should wait for both resets before it uses
the core registers. In test mode (``test_mode`` high) the synchronizers are bypassed
and the tester drives the resets directly. The core domain is then in reset from the
4th ``core_clk`` edge after ``core_rst_n`` falls and leaves it at the 4th edge after it
rises, and the window presented in the cycle that ends with that edge is the first
taken. The fabric side is in reset from the 3rd ``fabric_clk`` edge after
``fabric_rst_n`` falls and works from the 3rd edge after it rises.

Error-return delay
------------------

In decision-directed mode the carrier recovery returns the error of each window with
the window's tag. For symbols presented on ``sym_data`` in cycle ``s`` the error
transfer must be presented in a cycle ``m`` with ``s <= m <= s + 2000``, that is
within 2.406 us. Later errors may be refused (the ``DROP_X`` and ``DROP_Y`` counters
count them) or, across a core reset, taken with the wrong window. An update tag's
error presented within three cycles of an accepted one is refused. In
constant-modulus and radius-directed modes the error port is ignored.

Port timing budgets
-------------------

Port delays count from the mean clock arrival at the slice's registers of that
clock, not from the clock pin. Each SDC sets them through sign-off's
``at_mean_arrival``, which ``source /opt/signoff/sdc.tcl`` provides, and which
turns into ``-reference_pin`` on a register at the mean arrival once the tree is
built. A chip flow without that procedure must give the same reference, or add the
mean insertion delay above to every budget.

.. list-table:: Slice ports (``constraints/wleq_slice.func.sdc`` and ``.shift.sdc``)
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Mode
     - Input delay, max / min
     - Output delay, max / min
   * - sample window, west
     - ``win_*``
     - ``core_clk``
     - func
     - 480 / 0 ps
     -
   * - error return, east
     - ``err_*``
     - ``core_clk``
     - func
     - 600 / 0 ps
     -
   * - symbols, east
     - ``sym_*``
     - ``core_clk``
     - func
     -
     - 480 / 0 ps
   * - AHB-Lite, south
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, ``hrdata``, ``hreadyout``, ``hresp``
     - ``fabric_clk``
     - func
     - 1,250 / 0 ps
     - 1,250 / 0 ps
   * - scan chains 0 to 43
     - ``scan_in``, ``scan_out``
     - ``core_clk``
     - func
     - 600 / 0 ps
     - 600 / 0 ps
   * - scan chain 44
     - ``scan_in[44]``, ``scan_out[44]``
     - ``fabric_clk``
     - func
     - 600 / 0 ps
     - 600 / 0 ps
   * - resets
     - ``core_rst_n``, ``fabric_rst_n``
     - none
     - func
     - at most 1,203 ps from the pin to its synchronizer, no hold check
     -
   * - core side
     - ``win_*``, ``err_*``, ``sym_*``, ``test_mode``, ``core_rst_n``, chains 0 to 43
     - ``core_clk``
     - shift
     - 5,000 / 0 ps
     - 5,000 / 0 ps
   * - fabric side
     - AHB-Lite, ``fabric_rst_n``, chain 44
     - ``fabric_clk``
     - shift
     - 5,000 / 0 ps
     - 5,000 / 0 ps

``scan_en`` is held low in func and high in shift, and ``test_mode`` is held low
in func. Outputs are timed with a 5 fF load. A larger load on an output must be
timed again with the slice's netlist and parasitics.

The input budget is the share of the cycle the chip may use. For example, at SS
a window must reach the west pins by 439.8 + 480 = 919.8 ps after the
``core_clk`` edge at the slice's clock pin (run F5). The hold side is the one to
watch. A minimum delay of 0 means that the chip must keep each input stable
until the mean clock arrival inside the slice, 263.5 ps after the edge at the
pin at FF (439.8 ps at SS). A chip register whose clock arrives earlier than
the slice's needs that much delay on its path.

The partition's own budgets, for a team that reads its views, are 650 ps on every
input and output in func and 5,000 ps in shift, against the mean arrival of its
``core_clk``.

The partition's own flow and sign-off drive every input, ``core_clk`` among them,
from a BUFx4 (sign-off wants a driving cell on each). Its views are written
without drivers and take every input at a 30 ps edge, since the views are scalar
and carry no slew dependence. A chip that places the partition must drive its clock pin at
30 ps or less at every corner: the slice gives each partition clock pin a buffer
of its own beside it once its tree is built, and its flow stops after the tree and
at the final stage if any of the eight pins is slower or shares its net. The
data inputs get a buffer beside each pin in the same way, but no check holds
their edge to 30 ps: in run F10, 726 of the 4,312 data inputs see more at SS,
up to 62.5 ps (``u_part_x1/win_seq[3]``), as ``scripts/block_input_slew.tcl``
reports. Only flat timing reads those edges.

The views' setup and hold arcs are written at nominal delay: ``write_timing_model``
takes the partition's internal paths without its on-chip variation, while the
level above derates only the views' clock-to-output arcs. 5% of an input's
internal data path and clock latency at SS is up to 25 ps of setup behind the
tap inputs (32 ps behind ``win_valid``, whose internal path is the longest and
whose top path has slack to spare) and 22 ps of hold, estimated from the views'
arcs and a clock latency of about 190 ps. Run F10 found a tap input behind a
hold cell that needs 25.8 ps of setup: 21.8 ps of variation and 4 ps from its
33 ps edge. The slice's constraints put 30 and 22 ps, over the 36 ps and 8 ps of
clock uncertainty, on the partitions' clock pins, where the views' checks take
their clock (66 ps setup and 30 ps hold).

A view's clock-to-output arc takes the level above's wire as a lumped load at
the pin, and the clock pin at the 30 ps edge it was written with. Both make the
output late through the view: in F10, ``grad_data[295]`` of ``u_part_x2`` read
171.3 ps after the clock pin through the view and 159.9 ps flat at FF, where the
slice gives the clock pins 14 to 18 ps. The slice's constraints take 12% off the
views' early clock-to-output arcs in place of 5% (159 ps on that arc), so hold
into the slice's registers is repaired with the partition's outputs near their
flat arrival. Late arcs keep 5%, since the lumped load errs on the slow side for
setup. The flat timing check takes the clock-pin margins and this derate off
again, since it reads the partitions' own cells with their derates.

DFT
---

Every flip-flop is a scan flip-flop except the two stages of each synchronizer,
and each chain stays in one clock domain, so no lockup latch is needed. Shift
runs at 10 ns (100 MHz) on both clocks with ``scan_en`` high. ``scan_en`` is
also the test enable of every clock gate. ``test_mode`` bypasses the reset
synchronizers.

.. list-table:: Scan chains (F5)
   :header-rows: 1

   * - Chains
     - Where
     - Clock
     - Length (flip-flops)
   * - 0 to 31
     - chain ``4j + b`` is chain ``b`` of partition ``j``, in the order X0, X1,
       X2, X3, Y0, Y1, Y2, Y3
     - ``core_clk``
     - 528, 528, 528 and 527 for ``b`` = 0 to 3
   * - 32 to 42
     - top
     - ``core_clk``
     - 463 each
   * - 43
     - top
     - ``core_clk``
     - 461
   * - 44
     - top, AHB-Lite slave
     - ``fabric_clk``
     - 61

That is 22,503 scan flip-flops a slice. The longest chain takes 528 shift cycles,
5.28 us, to load. The scan shift simulation of the final netlists of F5 (``make
scan-slice``) flushes all 45 chains. The constraints hold ``scan_en`` constant in
each mode, so its change between shift and capture is not timed and must settle
before the next clock edge. No test patterns have been generated.

Views and corners
-----------------

``make handoff`` collects these into ``build/handoff``, with a ``MANIFEST`` that
gives the run name, the commit, each file's SHA-256, and the verdict of each
level's sign-off run with whether that run read these very files. ``make
signoff`` ends by running it.

.. list-table::
   :header-rows: 1

   * - File
     - Made by
     - Corners
   * - ``wleq_partition.lef``
     - OpenROAD ``write_abstract_lef -bloat_occupied_layers`` on the routed
       database
     -
   * - ``wleq_partition_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - OpenROAD ``write_timing_model``, one corner a session, on the routed
       database with the flow's extraction, func constraints without input
       drivers and with every input at a 30 ps edge
     - SS, TT, FF
   * - ``wleq_partition.gds``, ``wleq_slice.gds``
     - the kit's ``def2stream`` in KLayout, from the routed DEF and the cell
       library's GDS (the slice's with the partition's GDS)
     -
   * - ``wleq_partition.v``, ``wleq_slice.v``
     - OpenROAD ``write_verilog`` of the final database (routed, then repaired
       by the ECO stage), without tap, fill and decap cells
     -
   * - ``wleq_partition.spef``, ``wleq_slice.spef``
     - OpenROAD ``extract_parasitics`` with the kit's rules
     - one set for all corners
   * - ``constraints/*.sdc``
     - the project's constraints, func and shift, both levels
     -

The corners are the ASAP7 NLDM libraries at SS, TT and FF, LVT and RVT only.
The kit has one set of extraction rules, so wires have the same parasitics at
every corner, and sign-off extracts its own from the same rules. The partition's
timing views cover func mode only. The slice's sign-off read exactly the
partition LEF and Liberty that the hand-off carries, and ``make handoff`` fails
otherwise.

The SRAM (``fakeram_256x128``) has only a typical Liberty model, which serves
every corner with a 10% derate both ways, and an abstract with no layout. Its cell
in both GDS files is empty, so the chip needs a memory layout for it. Every
figure in this note that rests on that model is marked as an estimate: power, the
drop and the bump current. No arc of the partition's timing views passes through
the SRAM, because every partition port is registered at its pin. The
partition's internal paths to and from the SRAM at SS and FF do rest on it, and
none of them is among the worst reported paths of F5.

The slice's GDS holds the eight partitions as one ``wleq_partition`` cell. The
kit's merge reads the cell library and the partition's GDS into one layout, so
115 library and via cells hold every shape twice. The geometry is the same, and
``make handoff`` checks that every cell of the partition's GDS is in the slice's
with the same shapes and instances.

Threshold voltages
------------------

Every logic cell is LVT or RVT. The set-up script removes SLVT from every view
the flow sees, and the specification asks for an RVT share of at least 30% of
the standard cells, counted without tap, fill and decap cells.
``scripts/count_vt.py`` gives these counts for run F5.

.. list-table::
   :header-rows: 1

   * - Level and source
     - RVT
     - LVT
     - SLVT
     - Standard cells
     - RVT share
     - Tap
     - Fill
     - Decap
   * - ``wleq_partition``, final netlist
     - 20,189
     - 4,518
     - 0
     - 24,707
     - 81.7%
     - not written
     - not written
     - not written
   * - ``wleq_partition``, GDS
     - 20,189
     - 4,518
     - 0
     - 24,707
     - 81.7%
     - 1,141
     - 13,070
     - 15,673
   * - ``wleq_slice``, final netlist (own cells)
     - 31,704
     - 13,678
     - 0
     - 45,382
     - 69.9%
     - not written
     - not written
     - not written
   * - ``wleq_slice``, GDS (own cells and eight partitions)
     - 193,216
     - 49,822
     - 0
     - 243,038
     - 79.5%
     - 18,238
     - 135,921
     - 236,786

The GDS of the slice holds its own cells and eight times the partition's, and
the counts add up exactly (31,704 + 8 x 20,189 = 193,216 RVT). Of the physical
cells 9,110 taps, 31,361 fills and 111,402 decaps are the top's own. Fill and
decap cells come in both implants, and every tap is RVT. The partition has fewer
cells than in run F3 (26,406) because its hold repair now uses the kit's HB
delay cells, which are RVT, in place of chains of BUFx2.

Sign-off status
---------------

Run F16 (``make signoff`` of commit 69b5112, whose RTL holds a write's
request until the 4th data-phase edge) gives SIGNOFF PASS at both levels, with
the slice's figures recorded from F16's layout. The partition has setup
+27.5 ps at SS and hold +6.4 ps at FF. The slice has setup +4.6 ps at SS, hold
+5.9 ps at FF, clock slew 28.3 ps at TT, the port registers within 42.6 ps of
their mean clock arrival and a static drop of 0.92%. Flat timing of both levels
is met in both modes at SS and FF (``func`` setup +4.6 ps at SS, hold +7.0 ps at
FF; ``shift`` hold +10.1 ps at FF). Run F15 (commit 21c77e8) and run F14 (commit
f086014) had signed off both levels on the RTL before that change, F14 also
before the fabric reset's retiming. The runs before them, from F5 on, are
summarized below.

Run F6 (commit f704089) closed the ``test_mode`` items below: the port has its
buffer and ``shift`` hold passes. It left setup at -0.9 ps on one endpoint and
four pins over the slew limit on ``scan_out`` port nets, and flat setup at
-20.8 ps; the partition again passes (+27.1 ps setup, +7.9 ps hold). The
figures in this section are F5's; the README and the closure record carry F6's
and F7's. In F7 the slice passes every sign-off check but those four slew pins
(setup +5.4 ps, hold +6.2 ps), and flat setup misses by 20.6 ps. Run F8
(commit 54d14c8, with the top's figures recorded in 26139d7) gives SIGNOFF PASS
at both levels: each output port's buffer now drives its port alone, and the top
buffers each partition input at its pin. Flat timing still misses, by 4.5 ps of
setup at SS and 0.2 ps of hold at FF in ``func`` mode, where the top drives the
partitions' clock pins at up to 191 ps of slew (README, Open; ``runs/closure.rst``,
Run F8). Run F9 (commit 5add6df) buffers each partition clock pin and carries
the views' missing variation as margin on those pins: flat timing is met in both
modes at SS and FF, but its partition failed sign-off's sdc check (no driving
cell on ``core_clk``, fixed in 2dcb2fd, after which F9's partition layout gives
SIGNOFF PASS), and its top failed clock slew on two register pins of one wide
leaf (85.7 ps at TT, fixed in 4a442f0). Run F10 (commit 9a74c2b) signs off the partition, and the slice
passes every check but its record, which was then taken from F10's layout
(SIGNOFF PASS with ``--record``); flat timing misses by 1.4 ps of setup at SS and
4.8 ps of hold at FF in ``func`` mode, on the two paths described under Port
timing budgets, whose margins commit e453c5d sets. Runs F12 (commit 2e8693b)
and F13 (commit 8c4bdbf) sign off the partition and meet flat timing in both
modes at SS and FF, and each fails the slice on one item: F12 the clock check,
on a port register clocked 91 ps after the mean (fixed in 8c4bdbf), and F13
setup by 4.6 ps on ``scan_in[19]`` into ``u_part_y0``, which the flow timed
from another reference register than sign-off's (fixed in a5f89b0, which F14
ran).

The partition passes its sign-off. F5's own run failed only the record, since
its wire length (121,830 um) had moved further from run F4's recorded figure
than the record allows. The figures were recorded again from F5's layout, and
the run that followed gave SIGNOFF PASS.

The slice fails its F5 run, on the items below, all closed since (F6 to F8).

.. list-table::
   :header-rows: 1

   * - Item
     - F5
   * - hold in shift, every corner
     - -28.7 ps at SS and -35.7 ps at FF on one endpoint, ``test_mode`` into
       ``core_rst_early_n``
   * - port buffers
     - ``test_mode`` meets logic without a buffer
   * - record
     - ``runs/signoff.csv`` has no row for the slice yet

F5 clears the rest of F3's misses: setup at SS is +2.8 ps (F3 -42.0 ps), hold in
func is +9.9 ps at FF (F3 -4.8 ps), the clock slew is 25.1 ps at TT against
60 ps, the static drop is within its share, and no pin is over the slew or
capacitance limit. F5's sign-off also reported the pending rows of F3's clock
slew and drop as stale, and those rows have been removed.

Flat timing of both levels (``scripts/flat_timing.tcl``) on F5's layouts misses
in three of its four runs. In func at SS, setup is -44.3 ps (TNS -157.0 ps) from
a tap accumulator of the top into ``u_part_x2/tap_q[189]``, where the
partition's hold cell on that input sits ahead of its port buffer and is slow
behind the top's wire. In func at FF, hold is -2.4 ps on a scan link inside
``u_part_y1``. In shift at SS, hold is -28.7 ps at ``test_mode``, as above.
Shift at FF passes (hold +5.6 ps).

Sign-off does not judge flat timing, the partition's Liberty against its layout,
or whether the two levels' budgets match. The flat timing script stands in for
those.
