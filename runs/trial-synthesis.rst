Trial synthesis and the tap count
=================================

Runs T1 and T2 synthesized ``wleq_partition`` with the project's Yosys script
(``make synth-partition``) at ``TAPS`` = 4 and 5, to set the tap count nearest the
planned 25,000 cells a partition.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - TAPS = 4
     - TAPS = 5
   * - T1
     - first version (commit 084352b)
     - 23,430
     - 28,437
   * - T2
     - after the timing refinements of the partition (commit 038a01e)
     - 19,110
     - 22,661

T1 pointed to 4, and the package was set to 4. The partition's RTL was then
reworked for timing: Booth-coded products shared by both outputs, the ring choice
in parallel with the distances, and the sign extension and rounding folded into
one constant term of each carry-save tree. That cut the count by a fifth, and T2
puts 5 nearest 25,000 once placement adds its buffers, so ``TAPS`` went back to
5, the planned value. The throughput does not depend on the tap count.

The same run of the top (``make synth-slice``, partitions as black boxes) gave
54,742 cells, 52,358 without buffers and ties::

    54742 7.06E+03 cells
    Chip area for module '\wleq_slice': 7058.061360
      of which used for sequential elements: 2172.769920 (30.78%)
    7446  DFFHQNx1_ASAP7_75t_L
    6631  INVx1_ASAP7_75t_R

That is far over the planned 28,000 and its ceiling of 42,000 at synthesis, which
sign-off's size check reports (``fail cells: 52358 cells (at most 42000)``). A
hierarchical count found the two tap engines at about 21,000 cells each and the
four pair sums at about 3,400 each. An area-oriented ABC script (``map -a``) gave
50,348, not enough to matter. The size stays open in signoff/pending, and the
specification names the two ways to roughly halve the tap engines.
