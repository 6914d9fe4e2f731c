Run 5: first placement of the top
==================================

The top at N = 24, placed on the partition views of run 4, which were written
from the partition's placed database (ideal clocks), so its timing figures
are estimates.

Synthesis of the top, with the partitions read from their Liberty views:

======================  ==============
figure                  value
======================  ==============
logic cells             10,793
logic area              189,014 um2
buffers                 898 (12,038 um2)
tie cells               3
flip-flops              2,331
clock gates             26
area with scan          222,849 um2
======================  ==============

The first synthesis stopped in elaboration::

    ERROR: Module `link_partition' referenced in module `sesheke_laf' in cell
    `u_part3' does not have a parameter named 'SLOT_INDEX'.

With the partition's RTL in the file list and the module black-boxed,
the frontend passed a local parameter of a generate block in
``link_partition`` to the instance as if it were a parameter. The top now
leaves the partition's own units out of its synthesis and reads a black box
of ``link_partition`` that ``flow.mk`` cuts from the partition's RTL (ports
only), so the top's synthesis also no longer waits for the placed partition.
Floorplan and placement read the partition's views. The cell counts above
came out the same both ways. The outline follows from the
partition's LEF (1212.00 x 1454.40): 4999.20 x 1666.40, keep-out 999.84 x
166.64, partitions at 32.16, 1272.96, 2513.76 and 3754.56.

The first check of the placed top failed once::

    FAIL  u_part3 band west of keep-out: band ends at 4958.0, keep-out starts at 3999.4

The report took the extent of all of the partition's signal pins, the sample
pins along its south edge too. It now takes only the pins on the block's north
edge, and the band of ``u_part3`` ends at 3978.7, 20.6 west of the keep-out.

======================================  ==============
figure                                  value
======================================  ==============
strip utilization at floorplan          32.3% of 691,203 um2
whole top at floorplan                  29.1% of 767,163 um2
WNS at global placement                 +0.148 ns
WNS after placement                     +0.912 ns
TNS after placement                     0
hold after placement                    +0.225 ns
cell area after placement               254,448 um2
global route overflow                   0 (22.4% of resources)
chains 16, 17, 18 (``core_clk``)        745, 746, 746
chain 19 (``hclk``)                     94
floorplan check                         37 passed, 0 failed
======================================  ==============

Not checked here: the partitions' own paths at the top (the views hide them),
flat timing, the antenna cells beside the partitions' inputs, and the TopMetal2
to TopMetal1 connection beyond ``check_power_grid``.

.. image:: top_placed.png
