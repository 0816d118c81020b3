Whirligig-WLEQ interface
========================

This is what the slice shows at its ports and registers. The function, number
formats and pipelines behind it are in the Whirligig-WLEQ slice specification.
Cycle ``n`` is the ``core_clk`` period that ends with rising edge ``n``, and a
signal is "presented in cycle ``n``" when it is on the port during that period.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.203 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``fabric_clk``
     - in
     - 1
     -
     - fabric clock, 2.5 ns, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low, asserted asynchronously
   * - ``win_valid``
     - in
     - 1
     - core
     - a window is presented in this cycle
   * - ``win_data``
     - in
     - 288
     - core
     - window of twelve samples per polarization
   * - ``sym_valid``
     - out
     - 1
     - core
     - symbols are presented in this cycle
   * - ``sym_data``
     - out
     - 128
     - core
     - four symbols per polarization
   * - ``sym_tag``
     - out
     - 11
     - core
     - sequence number of the window the symbols came from
   * - ``err_valid``
     - in
     - 1
     - core
     - a decision-directed error transfer is presented
   * - ``err_tag``
     - in
     - 11
     - core
     - ``sym_tag`` of the symbols the errors belong to
   * - ``err_data``
     - in
     - 128
     - core
     - eight errors, laid out as ``sym_data``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - fabric
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - fabric
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers
   * - ``scan_in[44:0]``, ``scan_out[44:0]``
     - in, out
     - 45
     -
     - chains 0 to 31: partitions (chain ``4j + b`` is chain ``b`` of partition
       ``j`` in the order X0, X1, X2, X3, Y0, Y1, Y2, Y3); 32 to 43: top core
       chains; 44: fabric chain

There is no backpressure. A window is taken in every cycle in which
``win_valid`` is high and the core domain is out of reset, and ``sym_valid`` is
high exactly 10 cycles later. ``sym_valid``, ``sym_tag`` and ``sym_data`` are zero
in every other cycle. The window layout, the symbol layout and the sequence number
are defined in the specification (Data formats, Pipelines).

The carrier recovery must return the error of a window no later than 2,000 cycles
after the window's symbols. For symbols presented on ``sym_data`` in cycle ``s``,
the transfer on ``err_valid``, ``err_tag`` and ``err_data`` is presented in a
cycle ``m`` with ``s <= m <= s + 2000``. The core reset's minimum length rests on
this bound (see Resets). An update tag's error presented within three cycles of
an accepted one is refused.

Partition ports
---------------

Every partition input and output is registered next to its pin. Widths are given
at ``TAPS`` = 5.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - reset, synchronous to ``core_clk``, active low
   * - ``win_valid``, ``win_seq``
     - in
     - 1, 11
     - window qualifier and sequence number
   * - ``win_data``
     - in
     - 24 x TAPS = 120
     - this position's partition window
   * - ``tap_load``, ``tap_data``
     - in
     - 1, 64 x TAPS = 320
     - taps of this polarization, loaded when ``tap_load`` is high
   * - ``err_valid``, ``err_tag``, ``err_data``
     - in
     - 1, 11, 16
     - returned error of this position and polarization
   * - ``cfg_mode``
     - in
     - 2
     - 0 CMA, 1 RDE, 2 and 3 DD
   * - ``cfg_update_en``
     - in
     - 1
     - updates enabled
   * - ``cfg_radius0``, ``cfg_radius1``, ``cfg_radius2``
     - in
     - 16 each
     - radii squared
   * - ``sym_valid``, ``sym_data``
     - out
     - 1, 16
     - filtered symbol
   * - ``grad_valid``, ``grad_data``
     - out
     - 1, 80 x TAPS = 400
     - gradients of one update
   * - ``err_dropped``
     - out
     - 1
     - an update tag was refused (one cycle pulse)
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 10
     - scan

Registers
---------

The slave decodes ``haddr[11:2]``. ``hsize`` is ignored and every access is a
32-bit word. Bits not listed read as zero and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Side
   * - 0x000
     - ``ID``
     - RO
     - 0x574C4500 + ``TAPS``
     -
     - fabric
   * - 0x004
     - ``CTRL``
     - RW
     - [1:0] mode (0 CMA, 1 RDE, 2 DD, 3 DD), [4] update enable, [11:8]
       X step shift ``mu``, [15:12] Y step shift ``mu``
     - 0x0000_8800
     - core
   * - 0x008
     - ``RADIUS0``
     - RW
     - [15:0] radius squared of the CMA ring and the inner RDE ring
     - 0x1200
     - core
   * - 0x00C
     - ``RADIUS1``
     - RW
     - [15:0] middle RDE ring
     - 0x2400
     - core
   * - 0x010
     - ``RADIUS2``
     - RW
     - [15:0] outer RDE ring
     - 0x3600
     - core
   * - 0x014
     - ``DROP_X``
     - RO
     - [15:0] refused update tags of the X cluster, saturating at 0xFFFF
     - 0
     - core
   * - 0x018
     - ``DROP_Y``
     - RO
     - [15:0] the same for the Y cluster
     - 0
     - core
   * - 0x100 + 4i
     - ``TAP_X[i]``
     - RW
     - [19:0] accumulator ``A_i`` of polarization X; reads sign extended
     - see below
     - core
   * - 0x200 + 4i
     - ``TAP_Y[i]``
     - RW
     - the same for Y
     - see below
     - core

``i`` runs from 0 to ``8*TAPS`` - 1 and is the tap index of the specification.
The accumulators reset to 0x40000 at the two direct centre taps of each
polarization and to zero elsewhere. Every other address is unmapped: it answers
OKAY without wait states, reads as zero and ignores writes.

``DROP_X`` counts each cycle in which any X partition pulses ``err_dropped``. The
count is loaded two edges after the pulse, at edge ``m+6`` for an error presented
in cycle ``m``. ``DROP_Y`` does the same for the Y cluster, at edge ``m+5``.

The mode, the update enable and the radii must only be changed while no window and
no error has been presented for 20 cycles, because the partitions and tap engines
pick them up a few edges apart. Windows and errors may follow once the write has
completed. A ``CTRL`` write that changes only the step shifts
can be made at any time, and an update that it meets takes the new step shift part
by part (see Where requests meet). Tap accumulators can be written at any time.

Transfer timing
---------------

Fabric edge ``f`` is a rising edge of ``fabric_clk``. A transfer is taken at edge
``f`` when ``hsel``, ``htrans[1]`` and ``hready`` are high in the cycle that ends
with ``f``. While a transfer to this slave is in its data phase, ``hready`` follows
``hreadyout``. Transfers taken while the fabric side is in reset are described
under Resets.

A transfer to ``ID`` or to an unmapped address completes in its first data-phase
cycle: ``hreadyout`` stays high, ``hresp`` is low and ``hrdata`` holds the read
value (zero for a write).

A transfer to a core register keeps ``hreadyout`` low from its first data-phase
cycle until it completes. The write data is loaded from ``hwdata`` at the edge that
ends the first data-phase cycle. The steps below act at the edges that end the
transfer's data-phase cycles, so its first data-phase cycle is a wait state. The
fabric side works at each edge in this order:

1. If the synchronized core reset shows the core in reset, the transfer ends with
   ERROR: the request is dropped, ``hresp`` is high with ``hreadyout`` low for one
   cycle, and then ``hresp`` and ``hreadyout`` are high for one cycle.
2. Else, if no request is raised yet, the edge ends the 4th data-phase cycle or a
   later one, and the synchronized acknowledge is low, the request is raised.
3. Else, if the request is raised and the synchronized acknowledge is high, the
   request is dropped and the transfer completes: ``hreadyout`` is high for one
   cycle with ``hresp`` low and, for a read, ``hrdata`` holding the value.

The request waits for the 4th data-phase edge because the bus master shares
``fabric_rst_n`` and clears its write data in reset. By that edge the slave has
seen a fall of the pin up to the edge after the data was loaded, and is then in
reset, so data from a master in reset is never sent (see Resets).

The core side carries the access out at the third core edge after the request rises
(two synchronizer edges and the acting edge): a write loads the register at that
edge, a read takes the value the register held just before it, and the acknowledge
rises at that edge. The acknowledge falls at the third core edge after the request
falls. The synchronized core reset and acknowledge reach the fabric side through two
flip-flops each, so the fabric logic acts on a change at its third edge after it
(two synchronizer edges and the acting edge). ``hrdata`` is zero in every cycle
other than the completing cycle of a read. Where two edges of the clocks coincide,
each side sees the other's value from before the edge.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - History write and history read on the same edge
     - The read wins. The write waits one cycle in the holding register. No word
       that is read can be the word being written (specification, History RAM).
   * - AHB write to a tap accumulator on the edge at which the tap's part of an
       update loads (specification, Adaptation loop)
     - The AHB write sets that accumulator and its update is lost. The other
       accumulators take the update. ``tap_load`` is high in the next cycle.
   * - AHB write to a tap accumulator on an earlier edge of the same update
     - The accumulator is set, and the update adds to the written value when the
       tap's part loads, one or two edges later.
   * - AHB write to a tap accumulator on any other edge
     - The accumulator is set; ``tap_load`` is high in the next cycle and the
       partitions load the new tap at the edge after the write (taps in use two
       edges later).
   * - AHB read of a tap accumulator during an update
     - The value the accumulator held before the acting edge is read: without the
       update up to and including the edge at which the tap's part loads, with it
       afterwards.
   * - ``CTRL`` write that changes a step shift during an update (specification,
       Adaptation loop)
     - Each part of the update takes the step shift that ``CTRL`` holds two edges
       before the part loads. For an update window presented in cycle ``n`` the X
       parts take it after edges ``n+10``, ``n+11`` and ``n+12``, and the Y parts
       after ``n+11``, ``n+12`` and ``n+13``. A write at edge ``n+12`` gives X
       parts 0 and 1 and Y part 0 the old step shift, and X part 2 and Y parts 1
       and 2 the new one. The next update takes the new one in every part.
   * - AHB access that starts while the core is in reset
     - ERROR, nothing is written.
   * - AHB access waiting when the fabric side sees the core in reset (step 1)
     - ERROR. One whose acknowledge it saw first completes normally, and a write
       among them is undone by the reset.
   * - Core reset alone during traffic
     - Symbols already in flight may be presented up to the cycle that ends
       with the 4th edge after the pin falls, then ``sym_valid`` stays low. Taps,
       registers and counters reset.
   * - Fabric reset alone during a core access
     - The slave works normally up to the 2nd fabric edge after
       ``fabric_rst_n`` falls, returns to idle at the 3rd and gives the open
       transfer no response. If the pin falls in the address-phase cycle or in
       the 1st or 2nd data-phase cycle, no request is raised. A request raised
       up to the 2nd edge after a later fall may still be carried out once by
       the core side, with the address and the data that the master presented
       before its reset. Either way the register holds its old or its written
       value. The next access waits until the acknowledge is seen low.
   * - AHB transfer taken while the fabric side is in reset
     - ERROR once the fabric side is out of reset, nothing is written (see
       Resets).
   * - First access after either reset
     - Served normally. After a core reset an access started before the core is
       out of reset, as seen through the synchronizer, ends with ERROR. After a
       fabric reset, with ``hready`` following ``hreadyout``, the first transfer
       is taken at the 6th fabric edge after ``fabric_rst_n`` rises.
   * - Error tag older than 2040 windows, not older than the windows still in
       the partition's filter pipeline, older than the windows taken since the
       core reset, or within three cycles of an accepted one
     - Refused: ``err_dropped`` pulses and the cluster's drop counter counts it.
   * - Error tag that is not 0 modulo 8, or error port in CMA or RDE mode
     - Ignored, not counted.
   * - Error transfer from before a core reset
     - Presented while the core is in reset and ignored, because the core reset
       is longer than the error-return delay (see Resets).

Resets
------

Both clocks must run while a reset pin is low, and each pin must stay low for at
least its minimum time:

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum low time
   * - ``core_rst_n``
     - 2,048 ``core_clk`` cycles (2.464 us)
   * - ``fabric_rst_n``
     - 30 ns (12 ``fabric_clk`` cycles)

After ``core_rst_n`` falls, the core domain is in reset from the 4th edge. After
``core_rst_n`` rises, the first window taken is the one presented in the cycle that
ends with the 6th rising edge of ``core_clk``, and the first error transfer taken
is also the one presented in that cycle. Symbols from before the reset are
presented up to the cycle that ends with the 4th edge after the pin falls, so
their errors come by the cycle that ends with the 2,004th edge. With the pin low
for at least 1,999 cycles, that is no later than the 5th edge after it rises, and
every one of them meets the core in reset and is ignored. The minimum of 2,048
cycles leaves a margin over that.

The fabric side is in reset from the 3rd ``fabric_clk`` edge after ``fabric_rst_n``
falls to the 4th edge after it rises, and works normally from the 5th edge. Up to
the 2nd edge after the fall it still works normally, and every register of the
slave that has a reset loads it at the 3rd. When the pin falls during a write,
the write's request can still rise only if the fall comes after the 2nd
data-phase cycle, and it then carries the data of the first data-phase cycle (see
Transfer timing). ``hreadyout`` and ``hresp`` are low in every cycle after an edge
at which the fabric side is in reset, up to the cycle that ends with the 5th edge
after the rise. What follows depends on whether a transfer was taken at one of
the last five edges in reset, that is the last edge before ``fabric_rst_n`` rises
and the 1st to 4th edges after it. A bus master that leaves reset with the pin can
start one there, and it is taken if ``hready`` is high (driven by another slave,
because this one shows ``hreadyout`` low).

* With such a transfer, the slave ends it with ERROR. ``hresp`` is high with
  ``hreadyout`` low in the cycle after the 5th edge, and both are high in the
  cycle after the 6th edge. Nothing is written and no request is raised.
* Without one, ``hreadyout`` is high from the cycle after the 5th edge, unless a
  transfer to a core register taken at the 5th edge itself (``hready`` high from
  another slave) holds it low while it is served normally. With ``hready``
  following ``hreadyout``, the first transfer is taken at the 6th edge.

The slave keeps the transfer in a flip-flop without reset, which is set at every
edge at which ``hsel``, ``htrans[1]`` and ``hready`` are high, kept while ``hready``
is low, and cleared at any other edge at which ``hready`` is high. It is also
cleared at the fifth edge in a row at which the fabric side is in reset and
``hready`` is low. A transfer taken earlier in the reset is therefore dropped
without a response, and so is a data phase that was open when the reset
asserted, because the master was reset with the slave.
