Run 10: detailed route and finishing of the partition
=====================================================

Detailed route of the global route of run 9, with antenna repair, filler
cells, the final report (OpenRCX extraction) and the GDS, on six threads.
Slack is from ``flow/lib/timing.tcl`` with the one extracted SPEF read for
both corners, so the fast corner's wires are the nominal extraction's.

Detailed route took 38 minutes and reached no violation at its sixth
iteration. Antenna repair then added 52 diodes, and the second route
cleared its violations in four iterations::

    [INFO DRT-0199]   Number of violations = 31382.
    [INFO DRT-0199]   Number of violations = 16942.
    [INFO DRT-0199]   Number of violations = 15279.
    [INFO DRT-0199]   Number of violations = 633.
    [INFO DRT-0199]   Number of violations = 118.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0015] Inserted 52 diodes.
    [INFO DRT-0199]   Number of violations = 1287.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO DPL-0001] Placed 72379 filler instances.

Most of the first iteration's markers were Metal2 shorts (13,662) and
spacing (7,276). Metal2 carries 1.14 m of the 2.42 m of wire and Metal4
only 0.19 m, since the global route kept only 0.2 of Metal2 in reserve
(run 9).

================================  ===============  ===============
figure                            slow             fast
================================  ===============  ===============
register clock arrival, mean      2.095 ns         0.922 ns
register clock spread             0.602 ns         0.275 ns
SRAM clock ahead of registers     0.401 ns         0.126 ns
setup WNS, functional mode        +0.312 ns        +1.840 ns
setup TNS, functional mode        0                0
hold WNS                          +0.033 ns        -0.025 ns
hold TNS                          0                -0.025 ns
================================  ===============  ===============

================================  ===============
figure                            value
================================  ===============
router markers after routing      0
antenna violations                0
standard-cell area                895,298 um2
wire length                       2,418,568 um
vias                              400,686
static drop, VDD (stock report)   0.87 mV
================================  ===============

.. image:: partition_routed.png

.. image:: partition_clock_tree.png

Not checked or failed
---------------------

* One hold miss at the fast corner, an SRAM data input, as at global route
  (run 9): the SRAM clock is only 0.40 ns ahead at the slow corner, below
  the planned 0.5, because the branch's tap is 391 from the channel.
* The extracted netlist has 69 slew and capacitance violators. The worst are
  the data inputs of ``u_store1`` (``A_DIN[24]`` at 2.39 ns against the
  macro's 0.60). They were not there on the placement or global-route
  estimates and have not been traced yet.
* The register clock spread rose to 0.60 ns at the slow corner with the
  extracted tree, over the 0.5 allowed at port registers where macros take
  part. Skew at the port registers was not measured on its own.
* Shift-mode hold, ``signoff``, metal density fill, DRC and LVS of the GDS
  were not run.
