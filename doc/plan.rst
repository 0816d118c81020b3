Whirligig-WLEQ slice specification
==================================

The slice is a widely linear adaptive 4x4 real equalizer for one eighteenth of a
400ZR line. Every core clock it takes a window of T/2-spaced samples from the
dispersion compensator, produces four symbols per polarization, and adapts its 80
real taps from its own symbols. It is built as eight hardened copies of one
partition (``wleq_partition``) under a top level (``wleq_slice``) that
distributes windows, sums gradients, keeps the taps and holds an AHB-Lite
register slave. This document is the specification: function, number formats,
pipelines, memories, resets, register access, floorplan and clocking. The ports
and registers are tabled in the interface description (Whirligig-WLEQ interface).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 1.203 ns (831.16 MHz, 59.84375 GBd over 72)
     - datapath, taps, core side of the registers
   * - ``fabric_clk``
     - 2.5 ns (400 MHz), asynchronous to ``core_clk``
     - AHB-Lite slave

There are two modes. In functional mode (``func``) ``scan_en`` and
``test_mode`` are low. In scan shift mode (``shift``) both clocks run at 10 ns
and ``scan_en`` is high. Timing is signed off at SS with 5% on-chip variation,
a setup uncertainty of 36 ps and a hold uncertainty of 8 ps.

Data formats
------------

All numbers are two's complement. A sample is a 6-bit I and a 6-bit Q value,
packed as a 12-bit word with I in the upper six bits.

The window ``win_data[287:0]`` holds twelve samples per polarization. Samples 0 to
3 are the overlap samples from the neighbouring slice and samples 4 to 11 are this
slice's own eight. Polarization X occupies bits 143 to 0 and Y bits 287 to 144.
Sample ``n`` of polarization ``P`` (X = 0, Y = 1) is at bits
``[144P + 12n + 11 : 144P + 12n]``.

A filter row of ``TAPS`` taps (``wleq_pkg::TAPS``, accepted range 3 to 5) uses, for symbol position ``k`` (0 to 3) and tap ``t`` (0 to ``TAPS`` - 1), the
sample

    n(k, t) = 2k + 1 + t + (5 - TAPS) / 2       (integer division)

so that at ``TAPS`` = 5 symbol ``k`` uses samples 2k+1 to 2k+5, at 4 samples
2k+1 to 2k+4, and the centre tap ``tc = TAPS / 2`` always lands on sample 2k+3.

``TAPS`` is 5, as planned. The tap count was set from the partition's cell
count at synthesis, to come nearest the planned 25,000 cells:

.. list-table::
   :header-rows: 1

   * - Synthesis of ``wleq_partition``
     - ``TAPS`` = 4
     - ``TAPS`` = 5
   * - first RTL
     - 23,430
     - 28,437
   * - RTL after its timing refinements (Booth-coded products, parallel ring choice)
     - 19,110
     - 22,661

The first count pointed to 4. The refined RTL is smaller, and at 5 it comes
nearest 25,000 once placement adds its buffers, so 5 was kept. Widths below are
given at ``TAPS`` = 5 where a number is needed.

The top's own logic first synthesized to 54,742 cells at ``TAPS`` = 5, or 52,358
without buffers and ties (run P1), against the 14,000 of the requirements'
estimate and the planned 28,000 (synthesis may hold 1.5 times that, 42,000).
Each tap engine then took about 21,000 cells, some 535 a tap for the cluster
add, the step shifter, the saturating accumulator, the register write and the
rounding. The engines now share one cluster add, shifter and accumulate among
three taps, take each update in three parts (see Adaptation loop) and send the
taps without a broadcast register. At commit 18a67fb the top synthesizes to
39,679 cells, or 37,290 without buffers and ties. A tap engine synthesized alone
has 12,815 cells without buffers, and the four pair sums take about 3,400 each.
Every register that feeds another register directly also costs an inverter,
because ASAP7 scan flip-flops have only an inverted output.

Every filter row has four real inputs ``c``: 0 = X I, 1 = X Q, 2 = Y I,
3 = Y Q, and two real outputs ``r``: 0 = I, 1 = Q. The partition window
``win_data[24*TAPS-1:0]`` holds, for each ``t``, the X sample ``n(k, t)`` at
bits ``[24t + 11 : 24t]`` and the Y sample at ``[24t + 23 : 24t + 12]``.
Both partitions of a symbol position take the same partition window.

A tap index is ``i = (4r + c) * TAPS + t``, 0 to ``8*TAPS`` - 1 (39 at
``TAPS`` = 5). Taps in use are 8-bit, with 64 standing for 1.0, and tap ``i`` is
at bits ``[8i + 7 : 8i]`` of ``tap_data``. Gradients are 10-bit, gradient
``i`` at ``[10i + 9 : 10i]`` of ``grad_data``. Each polarization keeps its
taps in 20-bit accumulators ``A``.

Symbols and returned errors are 16-bit words of an 8-bit I (upper byte) and an
8-bit Q. At the top, symbol position ``p`` of polarization ``q`` is at bits
``[16(4q + p) + 15 : 16(4q + p)]`` of ``sym_data`` and of ``err_data``.

Arithmetic
----------

Every rounding is "add half, then shift right arithmetically", and every result
that is narrowed saturates to its range. ``sat_N`` clamps to
``[-2^(N-1), 2^(N-1) - 1]`` and ``>>>`` is the arithmetic shift.
``x_c[t]`` is component ``c`` of sample ``n(k, t)`` and ``h_r,c[t]`` the
8-bit tap.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Width before narrowing
   * - filter sum
     - ``S_r = sum over c, t of h_r,c[t] * x_c[t]``
     - 18 bits (20 products at ``TAPS`` = 5)
   * - symbol
     - ``y_r = sat8((S_r + 8) >>> 4)``
     - 8 bits
   * - modulus
     - ``m = y_0^2 + y_1^2``
     - 16 bits unsigned, at most 32768
   * - radius
     - ``R = radius0`` in constant-modulus mode, the nearest ring in
       radius-directed mode (below)
     - 16 bits unsigned
   * - distance
     - ``d = R - m``
     - 18 bits
   * - error (CMA, RDE)
     - ``e_r = sat8((y_r * d + 2048) >>> 12)``
     - 26 bits
   * - error (DD)
     - ``e_r`` as returned on ``err_data``
     - 8 bits
   * - gradient
     - ``g_r,c[t] = sat10((e_r * x_c[t] + 4) >>> 3)``
     - 14 bits
   * - cluster sum
     - ``G_i = sum of g_i over the four symbol positions``
     - 12 bits
   * - step
     - ``D_i = (G_i * 256) >>> mu``, with ``mu`` the polarization's step shift (0 to 15)
     - 20 bits, exact for ``mu`` up to 8; above 8 the low bits are dropped
       without rounding
   * - accumulator
     - ``A_i = sat20(A_i + D_i)``
     - 21 bits
   * - tap in use
     - ``h_i = sat8((A_i + 2048) >>> 12)``
     - 9 bits

The radius-directed ring is chosen from the three programmed radii squared,
which software keeps in ascending order: ``radius0`` if ``2m < radius0 + radius1``,
else ``radius1`` if ``2m < radius1 + radius2``, else ``radius2``.

The saturation points can all be reached. For example an accumulator at
``0x7F800`` gives a tap of +127 (``0x80000 >>> 12`` saturates), never -128, and a
gradient product of -128 x -32 = 4096 saturates to +511. In constant-modulus mode
``y * d`` reaches 2^22, far beyond the 8-bit error.

At reset the accumulators hold ``0x40000`` (tap 64, unity gain) at the centre
taps of the direct branch and zero elsewhere. For polarization X the direct taps
are ``(r, c) = (0, 0)`` and ``(1, 1)``, and for Y they are ``(0, 2)`` and
``(1, 3)``, each at ``t = tc``. With those taps ``y_r`` is four times the
centre sample.

Pipelines
---------

A register stage is counted by the rising edge of ``core_clk`` that loads it.
A window presented at the west port in the cycle that ends with edge ``n`` is
loaded by the west input register at edge ``n``. The two polarization clusters
have the same length but split it differently, because the error return and the
symbols leave at the east edge.

.. list-table:: Sample to symbol (edge at which each register loads)
   :header-rows: 1

   * - Stage
     - X cluster (west)
     - Y cluster (east)
   * - west input register, sequence number assigned
     - n
     - n
   * - spine register
     - n+1
     - n+1
   * - spine register at the Y cluster
     - none
     - n+2
   * - partition window register
     - n+2
     - n+3
   * - products
     - n+3
     - n+4
   * - carry-save reduction of the two sums
     - n+4
     - n+5
   * - final add, round, saturate: symbol ``y`` (loop cycle 0)
     - n+5
     - n+6
   * - partition symbol register
     - n+6
     - n+7
   * - spine registers toward the east
     - n+7, n+8
     - n+8
   * - east output register
     - n+9
     - n+9

The symbols of the window presented in cycle ``n`` are therefore presented on
``sym_data`` in cycle ``n+10``, a latency of 10 cycles against the limit of 11,
with ``sym_tag`` equal to the window's sequence number. ``sym_valid``,
``sym_tag`` and ``sym_data`` are zero in every cycle without symbols.

The sequence number counts the windows accepted since the core reset, modulo
2048. The first window after reset gets 0.

Taps switch by cycle, not by window. The product register of the window
presented in cycle ``n`` uses the taps that the partition tap register holds
after edge ``n+2`` (X) or ``n+3`` (Y).

Adaptation loop
~~~~~~~~~~~~~~~

In constant-modulus (CMA) and radius-directed (RDE) modes the update windows are
those whose sequence number is 0 modulo 8. Loop cycle 0 is the edge at which the
update window's symbol ``y`` is loaded.

.. list-table:: CMA and RDE loop
   :header-rows: 1

   * - Loop edge
     - Stage
   * - 0
     - symbol ``y`` registered
   * - 1
     - squares ``y_0^2``, ``y_1^2`` registered; history read address registered
   * - 2
     - ring choice and distance ``d`` registered; the RAM loads the read address
   * - 3
     - error ``e`` registered; history read data registered
   * - 4
     - gradient products rounded: partition gradient register (``grad_valid``)
   * - 5
     - pair sum register in the spine between the two partitions of a column
   * - 6, 7, 8
     - cluster sums of parts 0, 1, 2 registered in the tap engine
   * - 7, 8, 9
     - accumulators of parts 0, 1, 2 loaded, ``tap_load`` high in the next cycle
   * - 8, 9, 10
     - partition tap register loaded with the rounded taps of parts 0, 1, 2
   * - 9, 10, 11
     - first product register that uses parts 0, 1, 2

The tap engine takes each update in three parts on consecutive edges, so that
one shared unit (a cluster adder, a step shifter and a saturating accumulate)
serves three taps. The taps are dealt to the units in sample order, I before Q:
tap ``i`` has the slot ``k = 2 (i mod 4 TAPS) + floor(i / (4 TAPS))``, unit
``floor(k / 3)`` and part ``k mod 3``. The two taps of a sample have their
partition pins side by side, so a unit's taps stay close together. At ``TAPS`` =
5 part 0 holds taps 0, 3, 6 to 39, part 1 taps 2, 5, 8 to 38, and part 2 taps 1,
4, 7 to 37. The rounded taps go from the accumulators straight to the partition
pins, without a register in between.

The later parts read the pair sum registers again, one and two cycles after the
first. Those registers reload every cycle from the partitions' gradient
registers, which hold between updates. A cluster's updates come at least four
cycles apart (eight windows in CMA and RDE modes, the three-cycle rule in DD
mode), so the pair sums still hold the same update for part 2.

Each part shifts its cluster sums by the step shift that ``CTRL`` holds after loop
edge 5, 6 or 7 for parts 0, 1 and 2, two edges before the part loads. The tap
engine copies ``mu`` from ``CTRL`` at every edge into a register beside its
shifters, and each part uses that copy at its accumulate edge. So a write that
changes the step shift at loop edge 6 or 7 of a cluster's update splits that
update between the old and the new step size, and the next update takes the new
one in every part. A write at loop edge 5 or earlier reaches every part of the
update, and one at loop edge 8 or later none of them. For example, take ``mu`` =
2 in both clusters and an X loop edge 0 at core edge 2167. A write of ``mu`` = 9 at
edge 2174 (X loop edge 7, Y loop edge 6) gives X parts 0 and 1 (edges 2174 and
2175) and Y part 0 (2175) the step of ``mu`` = 2, and X part 2 (2176) and Y parts
1 and 2 (2176 and 2177) that of ``mu`` = 9.

The loop is 9 cycles for part 0 and 11 for part 2. The limit of 12 applies to the
whole update, so the loop's figure is that of part 2. For the X cluster an update
window presented in cycle ``n_s`` has loop edge 0 at ``n_s + 5``, so the window
presented in cycle ``n_s + 11`` is the first that uses part 0, and the one
presented in cycle ``n_s + 13`` the first that uses the whole update. The Y
cluster's loop edge 0 and its product register both come one edge later, so the
same windows apply to it.

The testbench measures the whole update at the ports. The workload sends one
update window in cycle ``n_s`` and repeats it in cycles ``n_s + 9`` to
``n_s + 15``, so that no other update window falls among the repeats. Each
partition has its own 16-bit lane of ``sym_data``, and for each lane the
testbench finds the last repeat whose symbols differ from those of the repeat
before it. ``adapt_loop_cycles`` is the distance in cycles from the update
window's symbols to the latest of these eight changes, less the 2 cycles between
the product register and the symbol register. The repeat of cycle ``n_s + 13``
gives 13 - 2 = 11 cycles.

The two partitions of a column give their gradients in the same cycle, and so do
the two columns of a cluster, because all four partitions of a cluster see every
window in the same cycle. The pair sum is valid when both partitions' gradients
are valid, and the tap engine adds when both pair sums are valid.

Delayed LMS and the step size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At full rate the next update window (``s + 8``) reaches its product register at
loop edge 6 of update ``s``, before the first part of update ``s`` arrives at
loop edge 9. So each gradient is formed with taps that lack the previous update,
and the window after it (``s + 16``, loop edge 14) has all three parts: the loop
is a delayed LMS with a delay of one update. With idle cycles between windows
the delay shrinks. The model switches taps by cycle exactly as the hardware does,
so the two agree for any pattern of ``win_valid``.

We derive the largest stable step from the loop linearized around the ring. A
tap change ``dh`` (real, 1.0 = 64) moves a symbol component by ``4 x dh``, the
distance by ``-2 y (4 x dh)`` and the error by ``-8 y^2 x dh / 4096``. Through
the gradient (divide by 8), the four positions (times 4), the step
(``256 / 2^mu``) and the accumulator scale (``2^-18`` per LSB), one update moves
the tap by

    dh' = -dh * y^2 * P / 2^(20 + mu)

where ``y^2`` is the mean square of one symbol component (about ``radius0 / 2``)
and ``P`` is the sum of ``x^2`` over the twenty inputs of the row. For an LMS
loop with a delay of ``D`` updates the gain ``g = y^2 P / 2^(20 + mu)`` must stay
below ``2 sin(pi / (4D + 2))``, which is 2 without delay and 1 for ``D`` = 1. The
largest stable step is therefore the smallest ``mu`` with

    2^mu > radius0 * P / 2^21

For example, samples with an RMS of 10 on each component give ``P`` = 2000, and
with ``radius0`` = 4608 (symbols at an RMS of 48) the gain is 4.4 / 2^mu, so
``mu`` = 3 (gain 0.55) is the largest stable step and ``mu`` = 2 (1.1) is not.
Software must keep ``mu`` one or two above that bound, because the error
saturates and the inputs are not white.

Decision-directed path
~~~~~~~~~~~~~~~~~~~~~~

In decision-directed (DD) mode the carrier recovery returns, for every window it
has decided, one transfer on ``err_valid``, ``err_tag`` and ``err_data`` with the
window's tag. Only tags that are 0 modulo 8 (update tags) are used. The others
are ignored and not counted.

.. list-table:: DD error path (edge at which each register loads)
   :header-rows: 1

   * - Stage
     - X cluster
     - Y cluster
   * - east error input register
     - m
     - m
   * - spine registers
     - m+1, m+2
     - m+1
   * - partition error register (DD edge 0)
     - m+3
     - m+2
   * - age check, ``err_dropped``, history read address (DD edge 1)
     - m+4
     - m+3

for a transfer presented in cycle ``m``. From DD edge 1 on, an accepted update
follows the CMA loop table from loop edge 1: the RAM loads the address at edge 2,
the error and the read data are registered at edge 3, and the gradient at edge 4.

An update tag is accepted only if all of these hold at DD edge 0:

* the mode is DD and updates are enabled,
* its age, ``(next_seq - err_tag) mod 2048``, is more than the number of
  windows still in the partition's filter pipeline and at most 2040,
* its age is at most the number of windows the partition has taken since the
  core reset (a count that saturates at 2048),
* no update tag was accepted in the previous three cycles.

``next_seq`` is one more than the sequence number of the last window that the
partition's window register loaded, or 0 before any window. A rejected update tag
is dropped: ``err_dropped`` pulses at DD edge 1 and the cluster's drop counter
counts it.

The windows still in the filter pipeline are those that the window register loaded
at DD edge 0 or at one of the three edges before it. They have not yet reached the
partition symbol register, so their symbols cannot have left the slice. Counting
windows rather than cycles keeps the rule right for any pattern of ``win_valid``.
For example, with one window in eight, window 64 loads the window register at edge
``p`` and an error for it returns 40 cycles later. By then ``next_seq`` is 69 and no
window is in flight, so its age of 5 is accepted. At full rate four windows are in
flight and the smallest accepted age is 5. The upper bound keeps the read clear of
the rewrite of the same word 2048 windows later. The bound on windows since reset
keeps the read away from words not written since the core reset (a tag of 8 or 992
is refused until that many windows have been taken since the reset). It cannot tell
a tag from before the reset from a new one of the same number, so errors from before
a core reset are kept out by the reset's length instead (see Resets). The
three-cycle rule keeps reads at least four cycles apart, so a postponed history
write waits at most one cycle. At full rate, with the errors of update tags
presented at least four cycles apart (a fixed return latency gives eight), these
rules refuse no error that the carrier recovery presents between 0 and 2028 cycles
after the cycle in which its symbols were presented. The carrier recovery must stay
within 2,000 cycles (Whirligig-WLEQ interface, Top ports).

With ``err_valid`` low, or in CMA and RDE modes, the error port is ignored.

History RAM
-----------

Each partition stores the partition window of every window whose sequence number
is 0 modulo 8 in its 256 x 128 RAM (``fakeram_256x128`` behind
``wleq_history_ram``), at address ``seq[10:3]``, in bits ``[24*TAPS-1:0]`` with
zeros above. The history therefore spans 2048 windows. The write goes through a
holding register: it is presented to the RAM in the cycle after the window
register loads, and the RAM loads it at the next edge (window edge +2). The RAM
is single port. When a read falls on the same edge, the read wins and the write
waits in the holding register for one cycle. In CMA and RDE modes the read of
update ``s`` is loaded at loop edge 2 (window edge +5), and the nearest write of
another window comes at least three cycles away, so they never meet. In DD mode
the read follows ``err_tag`` and can meet a write. The age rules make sure that
the word read is never the one being written and has been written since the
core reset.

The kit's simulation model of ``fakeram_256x128`` ORs every write into the old
word and starts at X. The project's model (``rtl/fakeram_256x128_model.sv``)
overwrites, and is named as the macro's model at both levels.

Register access
---------------

The AHB-Lite slave runs on ``fabric_clk``. The identification register answers
from the fabric side. Every other register lives in the core domain and is
reached through a four-phase request and acknowledge handshake. Unmapped
addresses answer OKAY with zero wait states, read as zero and ignore writes.
The register map and the exact response timing are in the interface description.

The fabric side captures the address and direction of each core access at the
address phase and the write data at the edge that ends the first data-phase cycle.
Those bundle registers have no reset, so a fabric reset cannot change them while
the core side captures them. A request is raised only when the synchronized
acknowledge is low, and no earlier than the edge that ends the 4th data-phase
cycle. The bus master shares ``fabric_rst_n`` and clears its write data in reset.
By the 4th data-phase edge the slave's reset pipeline has sampled the pin at the
edge after the data was captured, so a master reset that could have cleared the
data puts the slave in reset before the request can rise.
The core side acts once on each rising request: it writes the register or loads
the read data and raises the acknowledge in the same edge, and it lowers the
acknowledge when the request has gone. Each direction crosses through a
two-flop synchronizer.

The fabric side also watches a synchronized copy of the core domain's reset,
taken from the last register of the core reset pipeline (see Resets).
An access that starts while the core is in reset, or is waiting when the fabric
side sees the core in reset, ends with the two-cycle AHB ERROR response and drops
its request. One whose acknowledge it saw first completes normally, and a write
among them is undone by the reset.
An AHB write to a tap accumulator wins over an update on the edge at which that
tap's part loads, and that tap's update is lost. The other taps take the update.
A write on an earlier edge of the same update, for example to a part 2 tap at
loop edge 7, sets the accumulator, and the update then adds to the written value
at loop edge 9. A read returns the value the accumulator held before the acting
edge, so it includes the update only if the tap's part loaded at an earlier edge.

The slave holds ``hreadyout`` low while it is in reset. Its reset reaches the
logic four fabric edges after the pin rises (see Resets), but the bus master
shares ``fabric_rst_n`` and may start a transfer in that gap. If ``hready`` is
high from another slave, the transfer is taken, so we record it in a flip-flop
without reset and end it with the ERROR response once the slave is out of reset.
Holding ``hready`` low for five edges in reset clears that flip-flop, which drops
a data phase left open by the reset and the power-up value, but never a transfer
from the last edges of the reset.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously at the pins and
leave reset through a two-flop synchronizer in their own domain, with an
asynchronous clear. Every register behind them uses a synchronous reset, because
no ASAP7 scan flip-flop has an asynchronous clear. In test mode the synchronizers
are bypassed, so that the tester controls the reset directly.

Because the synchronizer's clear acts at any point of the cycle, no logic and no
clock-gate enable takes the reset from it directly. The synchronized fabric reset
passes two further registers in the slave, so the slave's registers load their
reset values from the 3rd ``fabric_clk`` edge after ``fabric_rst_n`` falls, and the
slave works normally from the 5th edge after it rises. A request that the slave
raises up to the 2nd edge is carried out once by the core side, with that
access's own bundle. For a write whose address phase or 1st or 2nd data-phase
cycle saw the fall, no request rises, so the register keeps its old value.

The synchronized core reset passes three further registers before any logic uses
it: two in the top and the partition's own input register. The top's logic takes
its copy from a third top register in parallel with the partitions' input
registers. So the whole core domain of both levels
enters and leaves reset on the same edge. Counting the rising edges of
``core_clk`` after the pin changes:

* after ``core_rst_n`` falls, registers load their reset values from the 4th
  edge on, so windows presented up to the 3rd edge are still taken, and symbols
  still in flight may be presented up to the cycle that ends with the 4th edge;
* after ``core_rst_n`` rises, the logic leaves reset at the 6th edge, and the
  window presented in the cycle that ends with that edge is the first one taken.

While the core domain is in reset, ``sym_valid`` is low, the west port takes no
window and the error port takes no error. The tap engines hold ``tap_load`` high
during reset, so every partition loads the reset taps at the edge at which it
leaves reset. The history RAM keeps its contents but is never read before it has
been written again.

A fabric reset alone returns the slave to idle, with ``hreadyout`` low until it
leaves reset. A request that was already raised may still reach the core and be
carried out once there, but its response is lost. A core reset alone clears the
core registers, taps and counters to their reset values, and the fabric side
answers any access that meets it with ERROR.

Both clocks must run while a reset pin is low. ``fabric_rst_n`` must be held low for
at least 30 ns (12 fabric cycles). That covers the two edges before the slave is in
reset, the drop of a raised request and its way through the core synchronizer (one
fabric edge and three core edges) and the five edges that clear the slave's transfer
record. The core reset is far longer than its own pipeline (six edges), the fabric
side's view of it (three fabric edges) and the drop of a pending request, so no
request from before either reset survives it.

``core_rst_n`` must be held low for at least 2,048 core cycles (2.464 us), because
the core reset must also outlast the error return. The carrier recovery may present
an error up to 2,000 cycles after its symbols. If the reset were shorter, an error
from before it could carry a tag that matches a window taken since the reset. It
would then pass the age rules and update the taps with the wrong window, for example
an error returned 200 cycles after its symbols across a 50-cycle reset. The last
symbols from before the reset are presented up to the cycle that ends with the 4th
edge after the pin falls, and the error port takes errors again from the 6th edge
after it rises. So 1,999 cycles would be enough for every error from before the
reset to meet the core in reset and be ignored, and 2,048 leaves a margin.

Clock gating and scan
---------------------

Clock gates are ICG cells behind ``wleq_clock_gate``, on the gradient unit, the
history write path, the tap accumulators and the AHB registers, with ``scan_en``
on the test enable. The wrapper ORs its domain's reset into the functional
enable, because the gated registers have synchronous resets and would otherwise
never see an edge while in reset.

Every flip-flop is a scan flip-flop except the two stages of each synchronizer.
A partition has four chains (``scan_in[3:0]``, ``scan_out[3:0]``). The top has
twelve core chains and one fabric chain, and the 32 partition chains and 13 top
chains reach ``scan_in[44:0]`` and ``scan_out[44:0]``. Each chain stays in one
clock domain, so no lockup latch is needed. The RTL declares the scan ports and
drives the top's own chain outputs low until the chains are stitched after
synthesis.

Floorplan and clocking
----------------------

The sizes below are the first plan and the sizes frozen with the RTL (see RTL
freeze under Verification). The frozen column is measured on run F3.

.. list-table::
   :header-rows: 1

   * - Item
     - First size
     - Frozen (TAPS = 5)
   * - partition
     - 95 x 90 um
     - 98 x 90 um (8,820 um2), RAM R0 flush with the east edge, 54.5% utilization after placement
   * - partition pins
     - every signal on the south (spine) edge
     - the same, west of the RAM, ``core_clk`` in the middle; supply pins on M6 straps
   * - partition rows
     - north row X0, X1, Y0, Y1 placed R0; south row X2, X3, Y2, Y3 placed MX
     - the same
   * - vertical channels
     - 10 um, plain (repeaters and clock only)
     - 10 um, under soft placement blockages
   * - spine
     - 60 um tall, full width, holding the top logic
     - the same
   * - west and east end strips
     - 20 um, port registers
     - the same
   * - top outline
     - about 480 x 245 um (2:1)
     - 464.16 x 242.16 um (1.92:1), die area 112,401 um2

The partition synthesizes to 22,660 standard cells of 2,964 um2 beside the
1,380 um2 RAM. Scan flip-flops and placement repair add to the cell area, and a
98 x 90 um outline with a 1.08 um core margin puts cells, taps and RAM at 53.9%
of the core after placement, against the 54% target at freeze. The top's width
follows from four partitions, three 10 um channels and two 20 um end strips, and
its height from two partition rows and the 60 um spine. The spine carries about
1,250 signals beside a tap engine (a pair sum of 440, taps of 320, window slices
of about 230, symbols, errors and configuration). A 60 um spine has 1,250 M4 and
940 M6 tracks, so after the router's 0.25 reduction this is about 60% of them.
The top's only layer over the partitions is M7, so every west to east route runs
in the spine.

``core_clk`` enters at the middle of the south edge, rises in the centre channel
to the spine and branches to the two tap engines and from each to the four clock
pins of its cluster, in the middle of each partition's spine edge. The top tree
is balanced against the partitions' insertion delay from their timing views.
The top's column and cluster pair sums sit in the spine between the partitions
they serve, so only pair sums travel to the tap engine. If the first top global
route had overflowed, gradients and taps would have moved in two beats of half
width, which adds two cycles to the loop. With the update taken in three parts
that would bring part 2 to 13 cycles, over the limit, so this fallback is no
longer open. The trial global route (run G1) has no overflow.

Power
-----

The partitions build M1 and M2 rails with M5 and M6 straps, and their supply pins
are the M6 straps. The top adds M7 straps and an M8 and M9 mesh, fed from bump
source points under each bump. The static drop limit of 2.5% is shared as 0.5%
inside a partition and 2.0% at the top, because the two drops add. Each RAM
counts 4 mW.

Top power grid
~~~~~~~~~~~~~~

The top is fed by 36 bumps on a 50 um grid, VDD and VSS alternating like a
checkerboard, so each net has 18 bumps. Sign-off feeds each bump at four points,
4 um apart, along the nearest M9 strap of its net. At the workload the top draws
120.9 mW at 0.7 V (run F3), which is 172.7 mA on each net, or about 9.6 mA a
bump. Of this, 19.0 mA goes into each partition (13.28 mW).

The drop is taken with these resistances. The routing layers have the kit's
per-um figures times each layer's minimum width. M8 and M9 have none in the kit
and take M7's sheet resistance, as sign-off does.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance
   * - M6
     - 0.38 ohm/sq (1.32 ohm/um on a 0.288 um partition pin)
   * - M7
     - 0.401 ohm/sq (0.737 ohm/um at 0.544 um)
   * - M8, M9
     - 0.401 ohm/sq (0.236 ohm/um at 1.7 um)
   * - V6, V7
     - 8.2 ohm a cut
   * - V8
     - 6.3 ohm a cut

Sign-off's solver draws each partition's current from the middle of each of its
17 M6 pins, so every pin takes 1.12 mA at the partition's vertical centre line.
From there the current runs along the pin to the nearest M7 straps, up M7 to the
M8 straps, and through the M8 and M9 mesh to the bumps. Run F3 had M7 straps
every 10.8 um and M8 and M9 straps of 1.6 um every 21.6 um for each net. That
mesh covers 7.4% of each layer for a net, which acts as a sheet of about
5.4 ohm/sq, and F3 measured 3.08% on VSS and 2.96% on VDD. With the M8 and M9
resistance set to almost nothing, the same solver reads 0.78%, so the mesh was
the main cause, and M7 and the M6 runs over the partitions took the rest.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch for each net
     - VDD to VSS spacing
     - Share of the layer
   * - M7
     - vertical
     - 0.544 um
     - 5.4 um
     - 2.156 um
     - 20%
   * - M8
     - horizontal
     - 1.7 um
     - 5.4 um
     - 1.0 um
     - 63%
   * - M9
     - vertical
     - 1.7 um
     - 5.4 um
     - 1.0 um
     - 63%

M7 uses the widest strap that its width table allows (0.544 um) at the
partitions' own M6 pitch, so each M7 strap crosses every M6 pin of its net, and
every crossing has a full 4 x 7 via array (28 cuts, 0.29 ohm). A partition of
98 um is then met by 18 straps of each net in place of 9. The straps stand
1.35 um either side of each partition's centre line, so the near strap takes
three quarters of a pin's current through 1.35 um of M6, about 1.5 mV. From a
crossing to the nearest M8 strap of the net is at most 2.7 um of M7, under 1 mV.
M8 and M9 carry no signals. Their width stays under M8's 2 um limit, and the
wide-metal spacing of 1.0 um puts both nets in 2 x (1.7 + 1.0) = 5.4 um. Each net
then covers 31% of each layer, about 1.27 ohm/sq, a quarter of F3's mesh
resistance.

The M6 to M7 arrays use a cut pitch of 0.078 um and the M8 to M9 arrays one of
0.114 um. With pdngen's default M7 to M8 arrays this leaves 46 nm between V6 and
between V7 cuts, where the deck asks for 45 nm, and 74 nm between V8 cuts, where
it asks for 57 nm. Neighbouring arrays stand at least 1.5 um apart.

The same solver, with F3's instance power and the bump points moved onto the new
M9 straps, reads 0.93% on VSS and 0.89% on VDD (6.5 mV), against 2.0%. With one
layer group made ideal, it reads 0.56% (M6), 0.58% (M7) and 0.40% (M8 and M9), so
no single layer holds most of the drop. On M7 the straps cover 20% of the
layer, and the global router's M7 capacity falls by 11%. The top's global route
from F3's clock tree database still uses 1.6% of what remains, without overflow.

Threshold voltages
------------------

The set-up script removes every SLVT cell from the views that synthesis,
placement, clock tree and repair see, so timing closes on LVT and RVT. After
routing, a recovery step swaps cells with slack to RVT until RVT is at least 35% of
the level's cells, a margin over the floor of 30%. The count covers every standard
cell of the level's final netlist, flip-flops and clock buffers included, and
leaves out only tap, fill and decap cells.

Verification
------------

The reference model (``model/wleq_model.py``) is bit exact and cycle counted at
the slice's ports. It writes each test case of ``tests/cases/`` as the inputs of
every cycle and the outputs expected in every cycle. The testbench
``wleq_slice_tb`` plays them against the RTL and compares every output in every
cycle. The sustained constant-modulus workload prints ``FIGURE
symbols_per_pol_cycle``, ``FIGURE sample_to_symbol_cycles`` and ``FIGURE
adapt_loop_cycles``, and gives the activity for power. The partitions are
tested where they stand, in the top's testbench.

Directed runs check the corners where errors, requests and resets meet.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``ahb``
     - ``CTRL`` writes that change both step shifts act at X loop edges 5, 6, 7 and 8 of an update while the line runs in CMA mode. They split the X update at 6 and 7 and the Y update at 7 and 8, and a tap of each part in both clusters is read back afterwards.
   * - ``dd_gapped``
     - In DD mode with one window in eight cycles, errors returned about 30 cycles after their symbols are all taken, so ``DROP_X`` and ``DROP_Y`` stay 0 and the taps move.
   * - ``dd_reset``
     - Errors returned 200 and 2,000 cycles late across core resets of 2,048 cycles all arrive during the reset, and the taps afterwards follow later errors only.
   * - ``reset_fabric``
     - A fabric reset that falls 40 ps before the request edge of a ``CTRL`` write or a tap write, with the previous write's data (``RADIUS1``) still in the request bundle, leaves the slave working up to the 2nd edge and in reset from the 3rd. The request is raised and the register reads back the written value, never ``RADIUS1``'s data. A zero-wait ID read taken at the 2nd edge after a fall is served.
   * - ``reset_fabric``
     - The bus master clears ``hwdata`` when ``fabric_rst_n`` falls, and the pin falls in each cycle of a ``CTRL``, a ``RADIUS`` and a tap write, from the address phase to completion, both alone and right behind a read of the same register whose acknowledge the write still sees high. The register reads back its old value after a fall in the address phase or the 1st or 2nd data-phase cycle and the written value after a later one, never the cleared data.
   * - ``tap_resets``
     - A fabric reset in any cycle of a tap write leaves the tap at the written or the old value.
   * - ``tap_resets``
     - A core reset at any core edge around a tap read's acknowledge gives the tap value with OKAY, or ERROR. The testbench compares such a read even where the model leaves the cycle unchecked.
   * - ``fabric_release``
     - An access in the cycle before ``fabric_rst_n`` rises or in any of the first six fabric cycles after it is carried out with OKAY or answered ERROR, and an OKAY write reads back.
   * - ``fabric_release``
     - An access whose address phase waits behind another slave's wait states across the release is taken only when ``hready`` rises. Taken on the first four edges after the pin rises it ends with ERROR, and taken later it is carried out with OKAY.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that declares it in the README. From then on, an
RTL change needs a reason from a report, a review or a failing test. The outline
is frozen with it: the partition at 98 x 90 um, which ``scripts/check_floorplan.tcl``
measures at 54.5% utilization after placement against the 54% target (run F3),
and the top at 464.16 x 242.16 um (1.92:1, 112,401 um2). Coverage of lines and
branches is held at 90% in CI at both levels from the freeze on.
