Run 13: the top's clock tree and routing on the routed partition's views
=========================================================================

The top was first built on views written from run 12's partition without
the ECO, in a folder of its own, while the partition's ECO was tried. Each
problem below stopped one attempt.

Clock pin load of the view
--------------------------

The tree step's guard against a view written without the partition's tree
stopped at 0.05 pF::

    [ERROR FLW-0931] core_clk of link_partition_slow.lib loads 0.186 pF, a partition without its tree

The routed partition's ``core_clk`` drives its two root buffers
(``sg13g2_buf_8``) over the root wire, 0.186 pF slow and 0.152 pF fast, which
is a true load. The guard now stops above 1 pF, well below the 10.7 pF of a
view without a tree. With it the tree met its target::

    [INFO FLW-0932] slow view: core_clk 186.0 fF, insertion delay 2.32362 ns
    [INFO FLW-0933] slow: registers at 4.325 ns, partitions against them u_part0 -0.144,
                    u_part1 -0.145, u_part2 -0.084, u_part3 -0.184

Obstructions over the partitions' pins
--------------------------------------

Detailed routing stalled::

    [INFO DRT-0199]   Number of violations = 18438.
    [INFO DRT-0199]   Number of violations = 5422.
    [INFO DRT-0199]   Number of violations = 5404.
    Short             1834    815     50      1   1491

The abstract LEF blocked Metal1 to Metal5 over the whole outline, the pins
included, so that each route into a pin shorted with the block. The LEF
now blocks those layers inside a band 1.6 um from the edge and along the
band between pin windows (pin plus 0.5 um), 338 rectangles on Metal2 and
145 on Metal4 (``flow/lib/abstract.tcl``).

The next attempt gave the same counts, because the floorplan starts from
the synthesis database, which held the old LEF. The top's synthesis key
now covers the partition's LEF.

Global route at the partitions' north edge
------------------------------------------

With the pins open, global routing overflowed by one in 53 gcells, all in
the row across the partitions' north edge (y 1476.0 to 1483.2)::

    violation type: Vertical congestion
        srcs: net:frame_bits\[114\]
        comment: capacity:0 usage:1 overflow:1

The global router takes all of a gcell's tracks as blocked where part of
an obstruction lies in it. A grid origin on the edge (``-grid_origin {0
1980}``) left the report unchanged. The global route is now allowed to end
congested, and the detailed route must end clean. The option alone did not
serve, since each later incremental route of the stage resets it and stopped
with GRT-0116, so the stage's hook makes every call allow congestion.

The stock repair on those routes then inserted long-wire buffers that
legalization could not place::

    [INFO DPL-0034] Detailed placement failed on the following 4 instances:
    [ERROR DPL-0036] Detailed placement failed.

The top now skips that repair. Its repair after the tree stands, and the
sign-off run reads what remains.

Result
------

The last attempt routed to GDS with no router violation. Its clock tree and
the routed layout:

.. image:: top_clock_tree.png

.. image:: top_routed.png

The flow's final report read setup -2.407 ns at the slow corner and hold
-0.048 ns at the fast, against -0.616 ns and -0.006 ns on the global
routes, since nothing repaired the global routes' long nets. The sign-off
figures are in run 14.
