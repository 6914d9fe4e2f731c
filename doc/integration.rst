Sesheke-LAF integration notes
=============================

Sesheke-LAF is delivered as one hard block, ``sesheke_laf``, for the
concentrator chip. It is 4989.60 um wide and 1663.20 um tall in IHP SG13G2
and holds four placed instances of the hardened ``link_partition``
(``u_part0`` to ``u_part3``) and the top's own logic. The receiver PHYs lie
south of it, the trigger logic north of it, and the AHB fabric and the
chip's clock and reset sources to the west. The function and the register
map are in the Sesheke-LAF specification and the Sesheke-LAF interface.
Release 1.3 (commit a1dec23, run 46) passes the sign-off command at both
levels, and one of the project's own checks still misses its target (see
`Open items`_). Against release 1.2 (run 37) it changes only the clock
trees: the block's ``core_clk`` latency falls from 4.94 to 2.83 ns at the
slow corner (see `Clocks`_). The pins, the supply straps and the outline
are those of release 1.2.

Figures in these notes come from the routed layouts of run 46, the layouts
of release 1.3, from the sign-off command's results on them and from the
hand-off views built from them, except where a table or a sentence names
an earlier run. Each table names the run that made it. The
tables of clocks, static IR drop, workload power, scan chains and antenna
values are written by ``make handoff`` from the layouts in the build folder.

Link count
----------

Each partition serves 24 links, so the block serves 96 front-end chips and
drives a chip map of 576 bits and a status of 192 bits. The concentrator was
first planned for the 128 chips of one detector sector. Trial synthesis put
a partition of 32 links at about 64,000 logic cells against 17,000 planned
(run 2), so the link count was set to 24 (the specification, section Rates and
sizes). The experiment therefore needs a third more concentrators than
128 links each would give, and the trigger logic must take a 576-bit map in
place of a 768-bit one. ``LINKS`` (0x00C) reads 96.

Outline and keep-out
--------------------

====================================  ====================================  ===
item (um)                             value                                 run
====================================  ====================================  ===
outline                               0 to 4989.60 by 0 to 1663.20          32
core                                  5.28 to 4984.32 by 7.56 to 1655.64    32
keep-out, north-east corner           x 3991.68 to 4989.60,                 32
                                      y 1496.88 to 1663.20
                                      (997.92 by 166.32)
partitions, R0, lower edge y 31.68    x 32.16, 1270.56, 2508.96, 3747.36,   32
                                      each 1209.60 by 1451.52
channels between partitions           28.80                                 32
====================================  ====================================  ===

The keep-out is reserved for the chip's process monitor and its ESD clamp.
It is a hard placement blockage and a routing obstruction on all seven
layers (Metal1 to TopMetal2). The block puts no cell, pin, wire or supply
shape in it, and its TopMetal2 straps stop 2.00 um short of its west edge.
The keep-out lies inside the block's rectangle, and the block's LEF
obstructs that whole rectangle on every layer, the keep-out included. The
chip must open the keep-out in its own copy of the abstract, and its
floorplan must let the monitor and the clamp overlap the block's outline
there.

The fill cells along the keep-out's west edge are drawn with their n-well and
p-implant reaching up to 0.24 um past the edge (x 3991.92), as every cell
does beyond its own boundary. The monitor must keep the kit's well spacing
from that edge.

Pins
----

Every signal pin is a 0.20 um by 1.00 um rectangle on the outline, on the
routing tracks, with its full length inside the block. Where two layers are
named, neighbouring pins alternate between them. The spans are those of the
routed layout of run 37.

==========================================  =====  ======  =====================  ==============
ports                                       count  edge    span (um)              layers
==========================================  =====  ======  =====================  ==============
``phy_sample``, bit 0 at the west end       768    south   x 40.32 to 4948.32     Metal2
``map_strobe``, ``cal_trigger``, then per   770    north   x 7.68 to 3968.64      Metal2, Metal4
link 6 ``map_bits`` and 2 ``map_status``
``scan_in``, ``scan_out``                   40     west    y 1487.22 to 1530.06   Metal3, Metal5
``scan_en``, ``test_mode``, ``core_clk``,   9      west    y 1531.32 to 1539.72   Metal3, Metal5
``core_rst_n``, ``bx_strobe``,
``cal_start``, ``hclk``, ``hresetn``,
``hsel``
``haddr``, ``htrans``, ``hwrite``,          105    west    y 1540.98 to 1654.80   Metal3, Metal5
``hsize``, ``hwdata``, ``hready``,
``hrdata``, ``hreadyout``, ``hresp``
``VDD``, ``VSS``                            28     face    the TopMetal2 straps   TopMetal2
                                            each
==========================================  =====  ======  =====================  ==============

Each ``phy_sample`` pin lies straight below the partition pin that takes the
bit, so the samples of link L enter under the partition that serves it. The
last map pin is 23 um west of the keep-out. The west pins all lie beside the
top's logic strip, north of the partitions.

The constraints drive every input from an ``sg13g2_buf_4`` and load every
output with 20 fF. The chip's drivers and loads must be no weaker and no
heavier, or the port budgets must be checked again with the chip's own.

``haddr[31:12]`` and ``htrans[0]`` reach no cell, since the slave decodes
only ``haddr[11:0]`` and needs only ``htrans[1]``. They may be left open or
tied.

Partition pins
~~~~~~~~~~~~~~

The partition's view is also delivered, for the top's own checks and for
reuse. Its coordinates are its own, with the origin at its south-west
corner. The spans are those of the routed partition of run 37.

==========================================  =====  ======  =====================  ==============
ports                                       count  edge    span (um)              layers
==========================================  =====  ======  =====================  ==============
``sample_in``, bit 0 at the west end        192    south   x 8.16 to 1200.96      Metal2
clock, reset, crossing, scan, register      281    north   x 5.28 to 223.20       Metal2, Metal4
bus, then per link 6 ``frame_bits`` and 2
``frame_status``
``VDD``, ``VSS``                            24     face    the TopMetal1 straps   TopMetal1
                                            each
==========================================  =====  ======  =====================  ==============

Power
-----

The block has one supply, VDD at 1.2 V, and ground VSS. Its supply pins are
its horizontal TopMetal2 straps, 5.00 um wide, one VDD and one VSS in each
60.00 um, which run across the whole outline and end on its west and east
edges (run 37). The five straps that pass the keep-out end at x 3989.68 and
reach only the west edge. A thinner VDD strap (2.00 um) runs at y 9.00 to
11.00 from x 40.98 to 4983.18.

=======  ==========================================  =================================
net      lower edges of the 5.00 um straps (y, um)   length
=======  ==========================================  =================================
VSS      15.06 + 60k, k = 0 to 24                    full width
VSS      1515.06, 1575.06, 1635.06                   x 0 to 3989.68
VDD      45.06 + 60k, k = 0 to 24                    full width
VDD      1545.06, 1605.06                            x 0 to 3989.68
=======  ==========================================  =================================

Below the straps, the top has vertical TopMetal1 straps (3.00 um, a pair in
each 50.40 um) over its own rows and Metal1 rails on every row. Each
partition's supply pins are its vertical TopMetal1 straps (3.00 um, one VDD
and one VSS in each 50.40 um, 24 of each), and the top's TopMetal2 straps
join them by vias wherever they cross. Inside a partition, Metal5 straps
join the SRAMs' Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` to VDD,
``VSS!`` to VSS) to the TopMetal1 straps.

TopMetal2 is the kit's top routing layer, so the chip cannot drop vias onto
the straps from above. It feeds them in TopMetal2 at the block's west and
east edges, where every strap ends on the outline, and must feed each strap
at both ends, and the five straps beside the keep-out at the west end.

Static IR drop
~~~~~~~~~~~~~~

The 2.5% limit per rail is shared as 1.0% inside a partition and 1.5% in the
top, since the drops add. Sign-off analyses each level with the workload's
power at the typical corner, at 1.2 V, and holds the level's own supply pins
at the ideal supply (the partition's TopMetal1 straps, the top's TopMetal2
straps along their whole length).

.. include:: integration_tables.inc
   :start-after: .. begin ir
   :end-before: .. end ir

The top's analysis holds every TopMetal2 strap at the supply along its whole
length. When the chip feeds the straps at their ends only, each strap also
drops along its own length.

.. include:: integration_tables.inc
   :start-after: .. begin straps
   :end-before: .. end straps

This is an estimate for a uniform load, not an analysis, and the chip's own
grid analysis must confirm it with its real feed points.

Workload power
~~~~~~~~~~~~~~

The power is that of the bench's sustained workload, with all 96 links
busy, in the functional mode at the typical corner, with activity from a
simulation without cell delays, so glitch power is left out.

.. include:: integration_tables.inc
   :start-after: .. begin power
   :end-before: .. end power

Clocks
------

==========  =============  =========================  ==============================
clock       pins           frequency                  shift mode
==========  =============  =========================  ==============================
core_clk    ``core_clk``   136 MHz (7.352 ns)         25 MHz (40 ns)
hclk        ``hclk``       50 MHz (20 ns),            25 MHz (40 ns)
                           asynchronous to core_clk
==========  =============  =========================  ==============================

The block's trees are built and closed inside it. The tables below give the
clock's arrival at the registers of each level, midway between the early and
the late arrival, with the constraints' 5% derates. The partition's figures
count from its own ``core_clk`` pin, and the top's from the top's pins, with
the partitions read as their timing models. Both count from the input of the
``sg13g2_buf_4`` that the constraints put on every input, clocks included.

Every port budget counts from the mean clock arrival at the top's own
registers, which is the figure that sign-off reports as the clock arrival.
The constraints refer each port delay to the register whose arrival lies
nearest that mean (``at_mean_arrival``). The partitions' registers are not in
the mean. They sit behind the partitions' models, whose setup, hold and
clock-to-output values carry the partition's own clock latency. The chip
meets the budgets of the specification (inputs 2.9 ns for ``phy_sample``,
3.3 ns for ``bx_strobe`` and ``cal_start``, outputs 3.7 ns for the map,
10 ns for AHB) only when the registers outside that launch and capture
these ports see their clock with the same latency as that mean. Any
difference comes out of, or adds to, those budgets one for one.

.. include:: integration_tables.inc
   :start-after: .. begin clocks
   :end-before: .. end clocks

The models start at the clock pin itself, without the input's driver and
without the derates, so they read earlier than the register figures. A
model's paths end at the earliest and the latest clock sink that the timer
finds, and a macro's clock pin counts as a sink, an SRAM in the partition
and a partition at the top. The chip's tree must therefore be balanced
against the register figures, not against the models' paths. It must also be
built from the same kit's cells, so that it tracks the block's latency from
corner to corner.

Resets
------

==============  ==========  ==============================  ==========================
reset           asserted    released                        minimum low
==============  ==========  ==============================  ==========================
``core_rst_n``  low, at     through two-flop synchronizers  four hclk cycles (80 ns)
                any time    in the top and in each
                            partition, at any time
``hresetn``     low, at     through a two-flop              four hclk cycles (80 ns)
                any time    synchronizer, at any time
==============  ==========  ==============================  ==========================

Both resets are asserted asynchronously and released through the block's
own synchronizers, so the chip need not align either release to a clock.
There is no required order. Either reset can be released first, both can be
held together, and each can be pulsed alone in mid-traffic. The core logic
starts two core_clk cycles after ``core_rst_n`` rises, and the map shows no
data for the first 64 crossings after that. The first AHB transfer may
start at the third hclk edge after ``hresetn`` rises, and not earlier. A
transfer while the core is in reset ends with ERROR (see below). Inside the
block each reset reaches every register within one core_clk cycle of the
pin (7.1 ns, in the top's constraints). In test mode the synchronizers pass
the pins straight through, so that the tester controls every reset.

AHB at the pins
---------------

The slave holds ``hreadyout`` low in the data phase while the request
crosses to the core domain and the answer crosses back, each through a
two-flop synchronizer and one more register. The counts below follow from
the RTL at 136 MHz and 50 MHz. They do not depend on the phase between the
clocks, because the answer always reaches the hclk synchronizer at least
4 ns from an hclk edge.

======================================================  ============================  ========
transfer                                                wait states                   response
======================================================  ============================  ========
IDLE or BUSY                                            0                             OKAY
top register (ID, CTRL, STATUS, LINKS, MASK, ARRIVAL)   10                            OKAY
partition register (LINK_CFG, LINK_ERR, THRESHOLD)      11                            OKAY
unmapped address                                        11, the last with ``hresp``   ERROR
                                                        high
size other than 32 bits, unaligned address, or core     1, with ``hresp`` high        ERROR
in reset when the transfer starts
core reset during the data phase                        ``hresp`` rises two or three  ERROR
                                                        hclk cycles after the pin
transfer at the third hclk edge after ``hresetn``       register transfers one more   as above
rises                                                   than above, or 3, the last
                                                        with ``hresp`` high, with
                                                        the core in reset; a size or
                                                        alignment error is answered
                                                        at once, as above
transfer at the fourth hclk edge after ``hresetn``      as above, or 2, the last      as above
rises                                                   with ``hresp`` high, with
                                                        the core in reset
======================================================  ============================  ========

The bench's reset tests printed 10 wait states for writes to a top register,
11 for the first access after ``hresetn``, and 3, the last with ``hresp``
high, for a write at the third hclk edge after ``hresetn`` with the core in
reset (the sign-off bench of run 37). Only one transfer is outstanding at a time, and ERROR is the usual
two-cycle response. The chip's fabric must allow at least 12 wait states
before it takes a transfer as lost.

Scan
----

Every flip-flop of the block is a scan flip-flop on one of 20 chains, from
``scan_in[k]`` to ``scan_out[k]``, with ``scan_en`` and ``test_mode``
beside them on the west edge. No chain changes clock. The chains of the partitions pass through the top's
``scan_in`` and ``scan_out`` with no flip-flop of the top on them.

.. include:: integration_tables.inc
   :start-after: .. begin scan
   :end-before: .. end scan

Every chain was shifted through the routed netlists of run 46 by the
project's scan shift check, at both levels.

=======  =============  ===========  ======================================
mode     ``test_mode``  ``scan_en``  clocks
=======  =============  ===========  ======================================
func     0              0            core_clk 136 MHz, hclk 50 MHz
shift    1              1            both at 25 MHz
=======  =============  ===========  ======================================

In the shift mode the scan ports have 10 ns of the 40 ns cycle outside the
block, and ``scan_en`` and ``test_mode`` are timed as inputs of core_clk.
While ``test_mode`` is high the SRAMs are disabled and the reset
synchronizers are bypassed. Outside the shift mode ``scan_out`` carries no
function.

Antenna values at the boundary
------------------------------

The kit's antenna rules use the OXIDE1 model. The LEF of each level gives
every pin its gate area, its diffusion area, and the metal and cut areas
inside the level on each layer, so that the chip's router checks its own
wires to the pin against them.

.. include:: integration_tables.inc
   :start-after: .. begin antenna
   :end-before: .. end antenna

A diffusion area of 2.0154 um2 on an input is an antenna diode that the
router added inside the block. ``haddr[31:12]`` and ``htrans[0]`` reach no
cell, and ``reg_wdata[31:16]`` of the partition reach no cell either. The
partition ties ``reg_rdata[31:16]`` low, hence their smaller diffusion.

Views
-----

``make handoff`` writes the views of each level to
``build/handoff/LEVEL/``, from the routed layout of that level, and the
tables of these notes to ``build/handoff/doc/``. ``make handoff-doc
HANDOFF_RUN=N`` copies the tables into the documents, naming run N, which
must be the run that built the layouts in the build folder.

=============================  ===================================================================
view                           contents
=============================  ===================================================================
GDS                            the whole layout, with cells, routing and the supply grid. The top's
                               holds the partition's layout as a cell placed four times, and the
                               partition's holds the SRAM's layout from the kit. No metal fill.
LEF                            an abstract with the outline, every signal pin with its layer and
                               rectangle, the supply pins (TopMetal2 straps at the top, TopMetal1
                               straps in the partition), an obstruction over the rest of the
                               outline on every layer, and the antenna values above
Liberty, slow, typical, fast   a timing model of the routed level with its extraction. It has
                               setup and hold at every input and clock to output at every output
                               against its clock, the minimum and maximum clock-tree paths at the
                               clock pins, and pin capacitances, but no power data.
netlist                        the routed gate-level netlist without supply connections, for
                               timing and simulation
netlist with supplies          the same with VDD and VSS on every cell and macro, for LVS and for
                               checks that need the supplies
SPEF, slow, typical, fast      the extraction with the nominal extraction rules, its capacitance
                               scaled by 1.12 at the slow corner and 0.88 at the fast, as sign-off
                               scales it
SDC, func and shift            the level's constraints per mode as the timer read them, with the
                               port delays referred to a register clock pin at the mean arrival,
                               so they need no script of the project
=============================  ===================================================================

Corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V,
-40 C). The SRAM's fast views are at -55 C, the nearest the kit gives.

Open items
----------

Release 1.3 passes the sign-off command at both levels. One of the project's
own checks misses its target, and stands in the sign-off pending list with
its figure:

* The layer RC table misses its target at both levels (the Sesheke-LAF
  implementation plan, section Correlation). It sets only the estimates
  before routing, and sign-off times the extracted layouts.

These were not checked, or not checked here:

* Metal density. Neither level has metal fill, and sign-off's DRC ran no
  density rule (runs 37 and 46). The chip's fill must cover the block.
* The SRAM's inside, which DRC and LVS read as the kit's black box.
* The scan capture cycle (``test_mode`` high, ``scan_en`` low), which is
  not a mode of the constraints and was not timed.
* The along-strap drop of the TopMetal2 grid with the chip's real feed
  points (see `Static IR drop`_).
* The chip's clock balance against the block's insertion delay (see
  `Clocks`_).
* The chip's handling of the keep-out, which the block's LEF obstructs on
  every layer (see `Outline and keep-out`_).
