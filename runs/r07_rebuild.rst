Run 7: rebuild from the keys, CI target and repeatability
==========================================================

With the stage keys and stamps of the partition removed, ``make -f flow.mk
ci-flow`` rebuilt synthesis, floorplan and global placement of the partition
and ran the floorplan check on the globally placed database::

    synth.key changed
    Took 20 seconds: abc -script /opt/orfs/flow/scripts/abc_area.script ...
    floorplan.key changed
    globalplace.key changed
    Took 110 seconds: global_placement -density 0.6 ...
    29 passed, 0 failed
    real    3m45.669s

``make -f flow.mk place-sesheke_laf`` then finished the partition's placement
and views and found the top's keys unchanged, so the top was not rebuilt. A
last rebuild of both levels, after the top's synthesis had moved to the
partition's black box, gave the same figures to the last digit.
Every database of the partition came out bit for bit as in the build before
(sha1 of the ``.odb`` from the flow's own log)::

    2_4_floorplan_pdn   06af5d831267b39931c1   06af5d831267b39931c1
    3_3_place_gp        26f1b0ba1d4f299790ec   26f1b0ba1d4f299790ec
    3_5_place_dp        11d7017ffa7aaa55337d   11d7017ffa7aaa55337d

The CI conditions were each seen to fail once. With an SDC that names a port
that does not exist and leaves the register bus outputs without a delay, the
check of the same database gave::

    FAIL  constraints match: 2 messages while reading the SDC: ["[WARNING STA-0366] port 'no_such_port' not found.", ...]
    FAIL  unconstrained endpoints: 17 endpoints
    27 passed, 2 failed

Those lines are kept as a bad case in ``tests/cases/floorplan``, with a
rotated SRAM and a top whose keep-out rows are counted in the strip.

=====================================  ===============  ===============
figure                                 partition        top
=====================================  ===============  ===============
outline                                1209.60 x        4989.60 x
                                       1451.52          1663.20
utilization at floorplan               52.2%            32.2% (strip)
WNS after placement                    +0.811 ns        +0.843 ns
TNS after placement                    0                0
hold after placement (ideal clocks)    -0.409 ns        +0.229 ns
cell area after placement              834,383 um2      254,840 um2
trial global route overflow            0 (18.1%)        0 (22.5%)
floorplan check                        29 passed        37 passed
``signoff run --early``                PARTIAL, 4       PARTIAL, 4
                                       passed           passed
=====================================  ===============  ===============

Not run: clock tree, routing, hold repair and anything after them, so there
is no DRC count. The top's figures rest on views of a placed partition.

.. image:: partition_final.png

.. image:: top_final.png
