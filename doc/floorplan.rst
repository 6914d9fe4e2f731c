Sesheke-LAF implementation plan
===============================

Sesheke-LAF is implemented in two levels. The partition ``link_partition`` is
hardened once and placed four times, as ``u_part0`` to ``u_part3``, in a row
near the south edge of the top ``sesheke_laf``. Both levels are built with the
installed OpenROAD flow scripts, driven from ``flow.mk`` with one configuration
and a set of hook scripts per level in ``flow/``. Sizes are in micrometres
unless a unit is given. The row height is 3.78 and the site width 0.48. The
figures below are those of the RTL of releases 1.1 and 1.2, which is the
same, at 24 links per partition (N = 24), as run 37 built it for release
1.2. ``flow/lib/outline.py`` recomputes the
outline whenever synthesis changes.

Area plan
---------

Release 1.3 (run 46) built the partition from 46,377 logic cells and
785,971 um2 of cell area with scan at 24 links, against the specification's
34,000 cells in the sign-off configuration. Run 47 counts these cells by
unit, register and combinational cone of release 1.3's netlist. Its
6,862 flip-flops take 55% of the area, and every one of them holds state
that the specification or the chosen microarchitecture needs. The excess
was combinational, and most of it came from the mapping: the stock ABC area
script maps wide selects into trees of two-input cells, so a 12-to-1 select
of 32 bits took 884 cells where Yosys' own script for a Liberty library
takes 227.

Release 1.4 recovers that area in the steps below, each at the same function
at the partition's ports, register map included. Each step was judged at
synthesis, and the whole at placement with scan, clock gates, OCV and
uncertainty in, before a full run (run 49). Cells are the partition's logic
cells as run 2 counts them, area is its cell area with scan, and each step's
saving is measured against the step before it with the new mapping.

==================  ==========================================  =======  ==========  ====================
step                change                                      cells    area (um2)  ports and cycles
==================  ==========================================  =======  ==========  ====================
mapping             ABC maps with Yosys' script for a Liberty   -12,968  -55,606     netlist only
                    library (``flow/lib/synth.tcl``)
phase tracker       counts kept by their offset from the        -1,963   -27,856     kept, proven from
                    phase, which moves only when they restart,                       reset under the
                    so the edge count is always offset 2: the                        partition's window
                    edge select, four of six pairwise compares
                    and one margin compare go. Counts kept in
                    6 bits (4 flip-flops a link).
delay line          retiming entries keep bits 6:0, and bit 7   +19      -5,432      kept for the
                    is rebuilt at the commit (4 flip-flops a                         aligner's three
                    link)                                                            kinds of frame
frame aligner       only the window at the locked offset is     -1,125   -10,576     kept
                    checked for a frame, the lock test uses an
                    OR encoder of the single candidate, the
                    offsets are compared without adders, the
                    threshold compare is a ripple chain
frame store         write word and read delay selected from     +193     -3,603      kept
                    the registered phase and count, one term
                    per link, without the padded slot arrays
==================  ==========================================  =======  ==========  ====================

The steps take the partition to 30,533 logic cells and 682,898 um2 with
scan at synthesis, and to 686,872 um2 of cell area at floorplan, 87% of
release 1.3's 790,325 um2. The cell target of 34,000 is met by the mapping
alone. The area target of 632,000 um2 at floorplan is not met. The 6,670
flip-flops that remain take 423,572 um2 at scan size, so the logic, the
clock gates and the ties would have to fall from 263,300 um2 to
208,428 um2, a further 21%. Run 47 finds every flip-flop needed by the
specification or by the chosen microarchitecture, with one exception found
later: the aligner's ``frame_byte[7]`` always equals bit 0 with bit 6
clear, as the retiming entries now rely on, and removing it would save
24 flip-flops, about 1,500 um2. Three approaches were weighed for the area:
the mapping, the logic of every unit at the same state, and the state
itself (the tracker's and the delay line's 192 flip-flops). A flat
synthesis of the same RTL (run 49) gives 670,338 um2 with scan, 1.8% less,
and is not taken because it renames every instance that the floorplan,
clock and hand-off scripts and the sign-off configuration find by
hierarchy.

Two trials gave no saving with the new mapping and are not taken: the
register slave's read select grouped by four links (892 cells against 848)
and sharing the threshold test and the display tag's constant part between
links (within the mapping's noise). The outlines follow from the new cell
area by the rules below, and the partition's smaller core also shortens its
clock tree and its wires.

Partition floorplan
-------------------

Outline
~~~~~~~

The outline is P wide and 1.2P tall. Its area follows from 52% standard-cell
utilization over the rows that can take cells, which are the core less the
SRAMs and their halo rows. The cell area A is that of the synthesized netlist
with every flip-flop counted as its scan twin (``sg13g2_sdfrbpq_1``, 14.5 um2
more than ``sg13g2_dfrbpq_1``) and with the tie cells. Buffers from synthesis
are left out, since the floorplan step removes them.

P is the smallest multiple of the site width for which

    (P - 10.56) x rows(1.2P - 15.12) - 2 x (702.83 + 4.8) x 39 x 3.78 >= A / 0.52

where rows() cuts a height to whole rows and 39 rows are those that one SRAM
and its halo rows cover.

==========================================  =================  ===
quantity                                    value              run
==========================================  =================  ===
A from synthesis, with scan and ties        786,370 um2        32
rows needed at 52%                          1,512,250 um2      32
P                                           1209.60            32
outline height 1.2P                         1451.52            32
core (margins 5.28 and 7.56)                1199.04 x 1436.40  32
cell area measured at floorplan             790,325 um2        32
rows measured at floorplan                  1,512,336 um2      32
utilization measured at floorplan           52.3%              32
==========================================  =================  ===

The floorplan step splits the tie cells to one per load, which adds the
4,000 um2 between the two cell areas. P moves with the square root of the
cell area, so 10% more logic moves it by 5% (60).

SRAM pair
~~~~~~~~~

The two ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros (702.83 x 136.97) stand at
the north-east corner of the core, unrotated and face to face. The upper one
(``u_store0``) is placed R0, so its pins face south, and the lower one
(``u_store1``) is placed MX, so its pins face north. All signal pins of the
macro are on Metal2 along one long edge, and its supply pins are Metal4
stripes, so only Metal5 is free above it, running east to west. The shared
channel between the two pin faces therefore opens to the west.

============================  ==========================================
item                          value
============================  ==========================================
x of both macros              501.12 (core east edge less 702.83, on a site)
y of the upper macro          1304.10 (core north edge less 136.97, on a row)
y of the lower macro          1114.21
channel between the faces     52.92 (14 rows)
halo                          4.8 at the west end, one row on each face
rows in the channel           12 (45.36)
mouth of the channel          40 either side of the macros' west edge,
                              placement held to 40%
============================  ==========================================

The channel holds the write address, write data, read address and read
capture registers of both stores, about 170 flip-flops and their muxes,
roughly 20,000 um2 of cells. Twelve rows of 702 give 31,800 um2, so the
registers sit at about 60% in the channel. Each macro
has 375 pins on its face, of which about 90 carry signals and the rest are
tied. The signals that run the length of the channel (data, address, enables
and captured read data, 82 per macro) share its Metal3 and Metal5 tracks,
108 of each across the channel's 45.36 of rows, and the Metal5 tracks above
the macros. Every one of them enters at the mouth. With twelve rows in the
channel the first trial route overflowed there, so the channel has fourteen
and the placer is held to 40% of the rows at the mouth (runs, record 6).

Column, bands and front ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

West of the SRAM pair, under the pin band, a column 491 wide holds the frame
output registers (192 flip-flops behind their clock gates). The packing and
unpacking registers form a band south of the pair, and the link front ends
(phase tracker, frame aligner) fill the south of the outline in link order,
each above its own eight sample pins. The placer finds these regions from the
pins and the macros. No region is fenced.

Pins
~~~~

Pins are placed by the flow from queries on the port names, on the routing
tracks, spread evenly over their span, each with its full 1.0 length inside
the outline.

====================================================  ======  =================  ==============
ports                                                 edge    span               layers
====================================================  ======  =================  ==============
``sample_in``, bit 0 at the west end                  south   core width         Metal2
``core_clk``, ``core_rst_n``, ``xing_phase``,         north   band, 218.40 from  Metal2, Metal4
``xing_rephase``, ``scan_en``, ``test_mode``,                 the core's west
``scan_in``, ``scan_out``, ``reg_*``, then per         edge
link 6 ``frame_bits`` and 2 ``frame_status``
``VDD``, ``VSS``                                      face    the straps         TopMetal1
====================================================  ======  =================  ==============

``sample_in`` has a pitch of 6.2. The band holds 281 pins at a pitch of 0.78,
so pins on one layer are 1.55 apart (more than three tracks). The band width
is set by the top (see `Keep-out and band`_).

Partition power grid
--------------------

Standard cells get Metal1 rails (0.44 wide) on every row. Vertical TopMetal1
straps, 3.0 wide, one VDD and one VSS in each 50.4, are the partition's supply
pins. Rails join the straps through stacked vias. Over each SRAM, horizontal
Metal5 straps, 2.0 wide, a VDD and a VSS in each 34.0, cross the macro's
Metal4 supply pins and are joined to them and to the TopMetal1 straps above.
The macro pins ``VDD!`` and ``VDDARRAY!`` go to VDD and ``VSS!`` to VSS. Signals
use Metal2 to Metal5.

The partition's share of the static drop is 1.0% (12 mV at 1.2 V). Sign-off
feeds the grid at its TopMetal1 pins, so the drop inside the partition is
that of the rails and vias. At the workload power of run 37, 64.7 mW, the
partition draws 54 mA over 1.76 mm2, which is 0.12 mA per mm of rail. A rail
of 0.25 ohm/um fed from both ends every 50.4 drops I r L^2 / 8, about 9 uV,
and the via stack under each strap crossing carries under 0.1 mA. The strap
pitch is therefore set by the top's connection and by routing, not by the
drop. Over
each SRAM the eight Metal5 straps take about 45 of the 326 tracks.

Top floorplan
-------------

Outline
~~~~~~~

The outline is a 3:1 rectangle, W = 3H. From the south: the core margin m,
rows for the port buffers of ``phy_sample`` and the antenna cells of the
partitions' inputs (s), the row of partitions, the clearance k below the
keep-out, and the keep-out itself (H/10) at the north-east corner.

    H = m + s + 1.2P + k + H/10, so H = (m + s + 1.2P + k) / 0.9

=========================================  ===================
quantity                                   value
=========================================  ===================
core margin m (south)                      7.56
south rows s (five rows, one is halo)      18.90
partition height 1.2P                      1451.52
clearance k (five rows)                    18.90
H                                          1663.20
W = 3H                                     4989.60
channel c between partitions               28.80
row of partitions 4P + 3c                  4924.80
side margin e, (W - 4P - 3c) / 2           32.40
keep-out W/5 x H/10                        997.92 x 166.32
=========================================  ===================

The partitions are placed R0, in link order, centred on the core, at 32.16,
1270.56, 2508.96 and 3747.36. Their lower edge is raised from 26.46 to
31.68, so that their north edge (1483.20) lies on the 7.2 um gcell grid
(run 16). As built, the south therefore holds five free rows and a halo
row that keeps only pieces beside the partitions (24.12 in all), and the
clearance below the keep-out is 13.68 rather than the 18.90 of the
equation. The channels and the margins beside the row are placement
blockages, so the partitions' neighbours take no cells there and
utilization does not count them. The south rows take the 768 sample port
buffers and as many antenna cells, 9,754 um2 over 94,635 um2 of rows, so
they run at 10% (run 35, global route).

Keep-out and band
~~~~~~~~~~~~~~~~~

The keep-out is a placement blockage and a routing obstruction on all seven
layers, and the power grid leaves it empty. Because the row of partitions
fixes W, the clearance cannot be chosen on its own:

    k = 0.9H - (m + s + 1.2P) = 0.9c + 0.6e - m - s

so each extra 10 of clearance costs 33 of width. The equation's five rows
(18.90) shrink to 13.68 once the partitions are raised to the gcell grid,
and the channel under the keep-out then carries only wires that pass the
east partition.

``u_part3`` starts at 3747.36 and the keep-out at 0.8W = 3991.68. Its pin band
runs from the core edge (5.28 into the partition) for b, and its frames must
turn west at least 20 before the keep-out, so

    b = 0.8W - 20 - (e + 3(P + c)) - 5.28 = 218.40

rounded down to a site. Every partition places its frame, register, clock and
scan pins in this band, so all four bands lie west of the keep-out.

Strip
~~~~~

The strip is the core above the partitions' north edge, west of the
keep-out. Rows in the clearance stop at the keep-out's west edge, because a
rail there could reach no TopMetal1 strap between the partition's straps and
the keep-out (``PDN-0179``). Above the partitions' halo row, which keeps
only short pieces over the channels and margins, the strip has 44 rows of
3,986.40 from 1489.32 to the core's north edge at 1655.64.

Only part of the strip gets rows. ``rows.tcl`` runs after scan
replacement and the split of the tie cells, and before any buffering, so
it reads the same cell area as the floorplan check. It sums that area by
unit (the first level of each instance name) and keeps as many full rows as
the area needs at the starting utilization of 56%, rounded up and counting
the short pieces as kept. The rest of the strip has no rows and is left to
routing. Strip utilization is that cell area over the strip's rows, which
lie above the partitions' north edge and west of the keep-out, so neither
the keep-out nor the south rows enter it. One row is 15,069 um2, 2.1
points of utilization at this size, so rounding up can land as low as
53.9%. ``rows.tcl`` therefore stops the floorplan (``FLW-0973``) when the
kept rows miss 56% by more than the check's 2 points. In run 35, and
again in release 1.2 (run 37):

==========================  ===============
unit                        cell area (um2)
==========================  ===============
u_map (map assembler)       110,250.2
u_cal (calibration)         92,737.6
u_regs (register block)     10,235.0
u_ahb (AHB slave)           8,583.9
u_timer (crossing timer)    1,378.9
u_core_reset, u_hclk_reset  348.4
other top cells             29.0
total                       223,563.2
==========================  ===============

which keeps 27 of the 44 full rows, 407,280 um2 of rows, so
the strip runs at 54.9% at floorplan.

Where the kept rows lie follows from the data flow. The map assembler and
the calibration engine hold nearly all of the top logic and serve every
link, so their cells spread over the whole width of the strip, between the
partitions' pin bands and the map pins on the north edge, and their wiring
runs along the strip on the horizontal layers (Metal3 and Metal5). The
kept rows are therefore spread evenly over the strip's height. The lowest
row stays against the pin bands, where the antenna cells of the
partitions' inputs sit, and the highest under the map pins, where their
buffers sit. Each row left out is a horizontal channel beside the cells
that use it. Placement then decides where each unit sits. In run 35 the
AHB slave and its reset synchronizer sit at the west end by their pins,
while the register block and the crossing timer spread east along the
strip towards the partitions that their buses reach (mean x 1,347 and
1,591), and the core reset synchronizer sits beside ``u_part3``'s pin band.
A single band of rows against the pin bands was tried first (run 34). Its
cells packed the band, its wiring crowded the rowless strip just above
it, and the register bus's read-back from ``u_part3`` became the worst
path.

===================================  ==============  ==============  ==============  ==============
figure at global route               run 32          run 22          run 34          run 35
===================================  ==============  ==============  ==============  ==============
rows                                 whole strip     ends and north  one band        spread
                                                     rows
strip utilization at floorplan       33.7%           55.4%           54.9%           54.9%
setup, slow (ns)                     +0.228          +0.112          +0.152          +0.160
hold, fast (ns)                      +0.065          +0.043          +0.071          +0.081
wire length (um)                     2,462,277       2,766,765       2,795,565       2,651,896
Metal3 / Metal5 use                  42.6% / 36.3%   48.2% / 41.3%   47.5% / 37.7%   48.1% / 36.6%
hold buffers, tree / global route    98 / 2          715 / -         526 / 171       152 / 5
register clock arrival, slow (ns)    4.916           -               5.730           5.053
===================================  ==============  ==============  ==============  ==============

Run 22 was built on run 20's partition views, the others on run 32's
partition. Release 1.2 (run 37) repeats run 35's column to the last digit. The pictures of each strip, placed and under the global
router's congestion, are in runs/ with each run's record.

Global placement spreads what the kept rows cannot hold at the target
density into any free row, and the free rows south of the partitions lie
up to 1,450 from the rest of the logic. While cells are spread, a partial
blockage holds those rows to 20%, which leaves them to the sample port
buffers (``place_spread.tcl``). Right after global placement, before the
chains are stitched and before any port buffering or repair, the
placement script moves every cell that global placement left in the
keep-out, or anywhere below the strip (over a partition, in a channel or
in the south rows) without a sample port on its nets, to the nearest edge
of the strip's rows. It then removes the blockage, since the legalizer
reads a partial blockage as a hard one. Run 34 moved one cell and run 35
none. The routability pass of global placement is off at the top,
because it inflated the map's cells over the partitions and spilled them
into the south rows. The clock nets are then typed as clock by the tree
script, since no global route has run before the tree.

Pins
~~~~

=======================================================  ======  =========================================
ports                                                    edge    placement
=======================================================  ======  =========================================
``phy_sample``                                           south   straight below the partition pin that
                                                                 takes the bit, Metal2
``map_strobe``, ``cal_trigger``, then per link 6         north   core west edge to 20 short of the
``map_bits`` and 2 ``map_status``                                keep-out, Metal2 and Metal4, 770 pins
                                                                 spread evenly (4.80 and 5.28 apart on
                                                                 the site grid, 5.15 on average)
``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``,   west    beside the strip, Metal3 and Metal5,
``core_clk``, ``core_rst_n``, ``bx_strobe``,                     154 pins at a pitch of 1.1
``cal_start``, ``hclk``, ``hresetn``, AHB
``VDD``, ``VSS``                                         face    the TopMetal2 straps
=======================================================  ======  =========================================

Top power grid
--------------

The top has Metal1 rails on its rows, TopMetal1 straps over them (3.0 wide, a
pair in each 50.4), and horizontal TopMetal2 straps over the whole die except
the keep-out (5.0 wide, a pair in each 60.0), which are its supply pins. Each
partition's TopMetal1 supply pins are joined to the TopMetal2 straps that
cross them, by vias only. The top's share of the static drop is 1.5%. Signals
use Metal2 to TopMetal1.

Clocking
--------

Both levels build their trees with the flow's tree builder and then reshape
them in each level's repair script (``cts_repair.tcl``). The plan below sets
the spacing, the cells and the topology from the slew limit and the layer
table. Release 1.2 built both trees with a buffer every 100 along each
branch, and its trace (run 40) found that 93% of the partition's insertion
delay and 95% of the top's is cell delay: 16 stages to a partition register,
five of them buffers with a single load, and 38 to 42 stages to a top
register, 14 to 17 of them delay buffers. The wires of the tree carry 0.15 to
0.19 ns of the partition's 2.1 ns. The insertion delay therefore follows the
number of stages, and release 1.3 removes stages.

Reach
~~~~~

A clock buffer's spacing is the wire length that it can drive to its loads
within the slew limit. ``scripts/clock_reach.py`` gives that length from the
slow Liberty tables and the flow's layer table, with 150 ps at the buffer's
input and eight ``sg13g2_buf_8`` inputs at the far end. The tree's pins must
stay within 220 ps at the slow corner. Pins read about 1.3 times their
global-route slew after extraction, so the flow aims at 160 ps on the global
routes, and the spacing is taken at that target.

==============  ======================  ======================  ==================
layer           ``sg13g2_buf_8``        ``sg13g2_buf_16``       ``sg13g2_buf_16``
                at 160 ps               at 160 ps               at 220 ps
==============  ======================  ======================  ==================
Metal2          571 um                  869 um                  1,136 um
Metal3          505 um                  802 um                  1,052 um
Metal4          677 um                  971 um                  1,263 um
Metal5          451 um                  745 um                  982 um
TopMetal1       812 um                  2,033 um                3,072 um
==============  ======================  ======================  ==================

A branch of the tree drives 16x inputs, two to eight of them. With eight
16x loads, ``sg13g2_buf_16`` reaches 589 um on Metal3 and 688 um on Metal4
at 160 ps, and 803 um on Metal3 with four. The router puts most tree wire on
Metal2 and Metal3 (run 40), so the upper levels use ``sg13g2_buf_16`` with a
buffer every 600 along a branch, the Metal3 reach with eight 16x loads. A
stage at its reach takes about 0.28 ns at the slow corner, and a buffer with
a light load 0.11 to 0.13 ns. The leaves stay on ``sg13g2_buf_8``, which
reaches 505 um on Metal3 with eight loads, far more than a leaf cluster
needs.

Layers and rule
~~~~~~~~~~~~~~~

The tree is routed on the router's own layers, with no layer range and no
routing rule of the project's own. A rule of twice the width and twice the
spacing takes three tracks for each wire and halves its resistance, but the
reach is set by the driver: the table gives ``sg13g2_buf_16`` 1,162 um on
Metal4 under such a rule against 971 um without it, if the wider wire adds
30% of capacitance, and ``sg13g2_buf_8`` less reach than without it. Since
the wires carry under a tenth of the insertion delay, the rule would save
one stage on the longest branches at most. Metal4 and Metal5 carry 0.085 and
0.014 of their tracks in run 37's partition, so the tracks are there, but
the global router stopped on routing rules in runs 38 and 39 (GRT-0228), and
release 1.3 does not take that risk for one stage.

The reach counts the layer table's average share of coupling, and a long
wire can lie beside neighbours for most of its length. In run 45 the top's
repeater feeding ``u_part3``'s pin buffer drove 956 um of Metal5 with 79% of
its capacitance to neighbours and read 248 ps at the pin buffer at sign-off,
where its twin on the west side, with half that share, read 185 ps. The tree
builder gives its root nets a rule of twice the spacing. At the top, every
other clock net whose pins span more than a 16x buffer's reach (600 um) now
gets the same rule at the end of the tree stage: 13 nets on run 45's
placement, the trunk's three hops among them. In run 46 the top's clock
pins read 212 ps at worst at sign-off, at ``clock_leaf_45/A``, and the
registers' mean came 0.20 ns earlier than in run 45. The partition has 11
such nets without a rule, and its clock pins read 185 ps at worst at
sign-off in runs 45 and 46, so the partition's tree stage is left as it
was.

Tree cells
~~~~~~~~~~

The tree's buffers are ``sg13g2_buf_8`` and ``sg13g2_buf_16``. The tree
builder takes ``sg13g2_buf_16`` for its root, its branches and its balance
chains, and ``sg13g2_buf_8`` for the leaves, which drive at most 8 sinks.
After the tree, every 16x buffer on a clock net that spans at most 250 um
(half the perimeter of its pins' box) becomes an 8x one, half the 8x
reach (``flow/lib/clock_buffers.tcl``). The pin buffers and the top's trunk
stay 16x. Most of these buffers lie below the clock gates, where the 8x ones
also halve the load on the gate's weak output. In a trial on run 37's
placement, the 16x tree drew 11% more clock power than release 1.2's, and
4% less with this step (run 41). The step runs before the partition's 16x
drivers of nets round the SRAMs are chosen, so those stay 16x. The 16x
buffer stays dont-use for every other step of the flow. The
tree holds no inverter, so every register and clock gate keeps its true
polarity, and the netlist benches and the equivalence check of sign-off
cover the new buffers like any other.

Each level's tree script (``cts.tcl``) prepares the clock net before the
builder runs. After the reshaping, the repair script reads the constraints
again, so that the port delays count from the registers' mean arrival,
repairs setup in the functional mode with the clock-tree margin of the
technology set-up (0.23 ns), and repairs hold at both corners with the test
controls free and a margin of 0.10 ns, using the kit's delay cells, which
are dont-use otherwise. Where the builder leaves a clock net with more than
8 loads, the net is split into groups of 8, each behind a buffer.

Partition tree
~~~~~~~~~~~~~~

``core_clk`` drives 6,862 flip-flops, 267 clock gates and the four clock pins
of the SRAMs in each partition (run 37), 7,130 sinks in all. The clock pin
lies on the partition's edge, 1.3 mm of wire from the middle of the sinks.
It drives one ``sg13g2_buf_16`` beside it, which drives the two trees that
the builder makes, one for the 3,398 registers that no gate drives and one
for the clock gates. The 16x buffer is freed for the tree alone.

=======================  ==================================================
part                     topology
=======================  ==================================================
register tree            425 leaves of up to 8 registers. Above them, 16x
                         branches with up to 8 loads each need three levels
                         (8 x 8 x 8 = 512). With the pin buffer, the tree's
                         root and one balance buffer, an ungated register
                         is eight stages from the pin (run 41).
gate tree                The gates in clusters of up to 8 within 150 um, so
                         that a leaf of this tree drives no gate far away
                         (with the builder's own clusters a leaf spanned up
                         to 1.4 mm, run 41). 267 gates need three levels.
gated subtrees           A gate drives 6 to 64 registers. Its subtree has a
                         root and one level of leaves, two for 64 registers.
balance                  A gated register is eight or nine stages from the
                         pin. The builder adds balance buffers at the
                         register tree's root and on the early gates'
                         branches to meet the latest gated registers. It
                         balances before the 16x buffers come down to 8x,
                         so afterwards a balance buffer whose registers are
                         more than 60 ps after the mean at the slow corner
                         is taken out, the latest first, where its driver
                         keeps a fanout of 8.
=======================  ==================================================

Of the eight or nine stages, the pin buffer and its 1.3 mm of wire take
0.2 ns and the gate 0.23 to 0.26 ns. In the trial of run 41 the registers'
mean arrival was 1.53 ns at the slow corner on the global routes, against
2.16 ns for release 1.2, whose sign-off read 6% lower than its global
routes, so about 1.44 ns is expected at sign-off. Run 42's sign-off read
1.430 ns, with a spread of 0.298 ns and the SRAM clock 0.751 ns ahead.

The builder places leaf buffers by straight-line distance, which runs
through the SRAMs. A leaf buffer moves to the side of the SRAMs that holds
most of its sinks, and its sinks on any other side get a buffer of their
own there, driven from the same net. A tree net that still has pins on two
sides of an SRAM routes round the pair's west end, so its driver becomes a
16x buffer.
The buffers that end up in the channel between the SRAMs, which clock the
stores' registers there, are then fed from the channel's west mouth
instead: from the net that the SRAM branch taps, through a chain of
``sg13g2_buf_8`` stages at the mouth and one feed buffer for every eight of
them. The chain takes as many stages as bring the channel's registers
nearest 0.11 ns before the mean on the placement estimate, since the routes
in and round the congested channel run longer than the estimate (run 53:
+0.041 ns on the estimate, +0.155 ns on the global routes, with six
stages of about 0.09 ns). Fed from their parents south
of the lower SRAM, they had been clocked 0.26 ns after the mean on the
extraction of run 51, since those nets run round the pair's west end,
which the estimate does not see.
Each gated subtree's first buffer stands beside its clock gate, so that the
gate's weak output drives no long wire.

The SRAM clock pins are taken from an early branch, 0.5 to 0.8 ns ahead of
the registers at the slow corner, so that the read path gains that much and
most of the SRAM's input hold (0.7 to 1.0 ns at the slow corner) is paid.
The four pins are held out of the builder's sinks. After the tree, one
``sg13g2_buf_8`` at the channel's west mouth drives all four, and its input
taps a tree buffer with no gate above it. The branch buffer and its wire
take 0.16 to 0.20 ns at the slow corner (run 8), and routing took 0.21 ns
off the lead in run 10, so the tap is the one of the eight nearest whose
placement estimate puts the SRAM clock nearest 0.72 ns ahead, within 0.62
to 0.82 ns. At placement, with ideal clocks, the hold slack into the SRAMs
was -0.41 ns (run 7).

Top tree
~~~~~~~~

At the top, ``core_clk`` reaches the partitions' clock pins, which all lie
in their bands, the top's 2,237 registers and its 26 clock gates (run 37).
The port lies on the west edge, far from the middle of the sinks (2.0 mm in
run 37). It drives one ``sg13g2_buf_16`` at the pin, and a trunk of 16x repeaters at
most 700 apart takes the clock to the middle of the sinks, where the
builder builds the tree below the last repeater. The clock gates on the
port's net move first to the middle of their own sinks, as the builder
would have done on the port's net. The builder balances each partition's
clock pin against the top's registers with the insertion delay of the
partition's timing view, and the stage stops on a view whose clock pin
loads more than 1 pF, which is a partition without its tree.

The trunk is four 16x stages over 2.0 mm, each hop 700 at most, within the
16x buffer's reach on Metal4 and Metal5. In release 1.2 the repair step for
long tree wires took each hop as a tree wire over 400 and split it, and its
repeaters stood beside the next trunk buffer, so the trunk had ten stages
(1.43 ns at the slow corner, run 40). The trunk's buffers are now left out of
that step, and a 16x driver there counts as reaching 600, the tree's own
spacing. From the trunk's end the partitions' pins, 1.2 mm apart along the
strip, lie within two 16x hops of the tree, so a pin is about eight stages
from the port. The builder's own clusters of the gates and the partitions'
pins span up to 2.9 mm and leave the repair steps some chains and
repeaters after the balance. Clustering them within 400 um left a gated
map slice 0.39 ns early on the estimate (run 41), so the builder keeps its
own. The top's registers are then clocked at the partition's pin
arrival plus the partition's insertion delay, about 1.6 ns and 1.5 ns at the
slow corner, and the top's own tree sets their arrival with delay buffers
at its register tree's root. The top's mean register arrival is expected
near 3.1 ns. In run 42 the tree stage put it at 3.01 ns on the estimate,
with a spread of 1.14 ns. At sign-off in run 46, release 1.3, it is
2.83 ns at the slow corner, with the partitions' pins at 1.22 to 1.31 ns,
and the spread of 1.22 ns is the release's one missed target (README, Open
items).

After the tree, ``cts_repair.tcl`` works in this order:

==============================  ==============================================
step                            rule
==============================  ==============================================
long leaves                     The register tree's region is a long strip
                                (32 times wider than high in run 37), so a
                                leaf buffer can drive sinks far along it. A sink more than
                                400 from its leaf buffer moves to the nearest
                                leaf buffer of the same tree that has room.
                                Sinks with no such buffer near them are
                                grouped along the strip, and each group gets a
                                16x buffer at its centre, fed by a chain of
                                16x repeaters every 400 that starts as many
                                tree levels up as it has hops, counting the
                                builder's balance buffers as levels.
partition pin buffers           Each partition's clock pin gets an
                                ``sg13g2_buf_8`` of its own just outside the
                                partition, so that the leaf wire ends on a
                                buffer input and not on the pin and its
                                antenna cell.
gated subtrees                  Each 16x buffer below a clock gate whose net
                                spans at most 250 becomes an 8x one.
long tree wires                 Every tree load more than 400 from an 8x
                                driver, or 600 from a 16x one, gets a 16x
                                repeater halfway. The trunk and the long-leaf
                                chains' own hops are left alone.
late branches                   As in the partition, a balance buffer whose
                                registers are more than 60 ps after the mean
                                at the slow corner is taken out, the latest
                                first. Buffers above a partition's pin stay.
register tree                   Delay buffers come off the top of the register
                                tree's delay chain until its registers are
                                150 ps ahead of the mean of all registers at
                                the slow corner, which centres the port
                                registers within the 300 ps that sign-off
                                allows.
partition balance               A partition's registers are taken as clocked
                                at its pin plus the view's insertion delay. A
                                partition more than 50 ps late against the
                                top's mean has its pin buffer fed from one tree
                                buffer up, up to four levels, and one more than
                                50 ps early gets up to four delay buffers ahead
                                of its pin buffer. The stage stops if one is
                                left more than 0.2 ns off, the allowance that
                                the timing budgets keep for the balance.
early gates                     A clock gate whose port registers are more
                                than 150 ps early on average gets up to three
                                delay buffers ahead of its clock pin, so that
                                a map slice's registers are delayed together.
port registers                  A port register more than 150 ps early at the
                                slow corner gets up to three delay buffers
                                ahead of its clock pin, and one more than
                                150 ps late takes its clock from one tree
                                buffer up where that net has fewer than 8
                                loads. The five furthest from the mean are
                                logged.
enable launchers                Every register that launches a clock-gate
                                enable, port registers apart, takes its clock
                                from one buffer up the tree, about 130 ps
                                earlier, since the builder clocks the gates
                                0.4 to 0.9 ns ahead of their registers.
spacing on long clock nets      After setup and hold repair, every clock net
                                without a rule whose pins span more than
                                600 um gets the builder's rule of twice the
                                spacing (`Layers and rule`_).
==============================  ==============================================

The log then lists every clock pin's slew against the constraints'
clock-path limit. Between the trunk's end and the register tree's root the
builder leaves a chain of delay buffers, which it puts there to meet the
clock gates' pins. ``hclk`` serves the AHB slave and its reset synchronizer
(96 registers, run 37) at the west end, with no trunk.

Tree figures
~~~~~~~~~~~~

.. include:: plan_clocks.inc

Scan
----

Synthesis maps every register to ``sg13g2_dfrbpq_1``. At floorplan, before the
power grid is built, ``scan_replace`` swaps each for ``sg13g2_sdfrbpq_1``, and
``scan_en`` is connected to every scan enable. After global placement the
chains are stitched by location. The partition's flip-flops are split into
four stripes of equal count, west to east, and each chain runs from
``scan_in[k]`` south through the west half of its stripe and back north
through the east half to ``scan_out[k]``, in bands of two rows, so that both
ends lie near the pin band. The top stitches its ``core_clk`` flip-flops the
same way into chains 16 to 18 and its ``hclk`` flip-flops into chain 19. No
chain ends on the first stage of a synchroniser. The clock gates keep
``scan_en`` as their test enable, so shift clocks every register.

Flow settings
-------------

=================  ==========================================================
stage              settings
=================  ==========================================================
synthesis          hierarchical (module names kept), ABC area script (which
                   maps for delay on this kit), buffers from ABC removed at
                   floorplan, the slow corner's Liberty; the top against a
                   black box of the partition cut from its RTL
floorplan          outline from ``outline.py``, tracks at 0.48 x 0.42 on
                   Metal1 to Metal5, pins, macros, halos, blockages, scan
                   replacement, power grid
placement          timing-driven global placement at a target density of 0.60
                   with the routability pass (partition) and of 0.64
                   without it (top, see `Strip`_), chain
                   stitching, port buffers, design repair, detailed
                   placement, then setup repair with the placement margin of
                   the technology set-up and a second legalization
clock tree         the level's tree and repair scripts (see `Clocking`_),
                   setup repair with the clock-tree margin of the
                   technology set-up, hold repair to 0.10 ns
global route       layer reserves of the level's own, the top's antenna
                   cells at the partitions' edges, then the stock repair on
                   the global routes with 30% of slew and 15% of
                   capacitance in hand, setup to 0.30 ns (partition) and
                   0.15 ns (top) and hold to 0.08 ns, with the test
                   controls held low, and in the partition's trials of
                   the long nets' spacing rule a second route of every
                   net under it (see `Correlation`_)
detailed route     different nets' cuts on Via1 to Via4 held 0.23 apart,
                   antenna repair after routing at the top, fill cells
ECO                on the routed layout with sign-off's extraction, repair of
                   slew, capacitance, fanout, setup and hold, then up to
                   three rounds of antenna repair, wherever that extraction
                   shows a miss, and a layout without one passes unchanged
=================  ==========================================================

Setup repair holds ``scan_en`` and ``test_mode`` at 0 while it runs, as
sign-off does in the functional mode, and frees them again, so that the
hold repair after the clock tree also sees the shift paths.

Corners are slow (1.08 V, 125 C) and fast (1.32 V, -40 C), with the SRAM views
of both. Every OpenROAD step runs on eight threads (six up to run 19), so
that a run repeats exactly. A stage reruns only when the hash of its inputs
changes: RTL, SDC, configuration, technology set-up, tool versions, the
outline and its own scripts. The top reads the partition's views (LEF and
one Liberty model per corner), written from the partition's layout as
sign-off reads it, after the ECO, with its extraction at each corner and its
built tree. Each corner is written in a session of its own, with the
constraints' ``SDC_FOR_VIEWS`` setting.

Technology set-up
-----------------

The cell lists, the layer table and the first stage margins of the flow are
generated from the installed kit by ``flow/tech/techsetup.py``. It writes
three files, which are committed with it and name it in their first line:

================  ==========================================================
file              contents and readers
================  ==========================================================
``tech.mk``       the dont-use list, the hold buffers, the clock buffers and
                  root buffer, the fanout limit, the placement and clock-tree
                  setup margins, and the path of the layer table, as make
                  variables that the flow's stages read
``tech.tcl``      the same lists by group, each with its reason (the
                  platform's group aside), the clock
                  gate, the clock-path slew at the slow corner and the SRAM
                  figures, sourced at the start of every OpenROAD step
``layer_rc.tcl``  the layer table, the wire parasitics of placement
                  estimates and the via resistances by corner, read by every
                  OpenROAD step and by the layer RC correlation
================  ==========================================================

The generator reads the standard-cell Liberty of the slow, typical and fast
corners, the SRAM's Liberty at the same corners and its LEF, the
standard-cell LEF, the flow platform's technology LEF, nominal extraction
rules, dont-use list and layer list, and the kit's minimum, nominal and
maximum extraction rule sets. It checks that the platform's Liberty holds
the same cells as the kit's, and stops with the file and the item when a
file, cell, pin, arc or table is missing. It is run by hand after a change
of the kit, and the stages whose inputs it changes then run again.

Dont-use list
~~~~~~~~~~~~~

The list is built in groups, each found by a test on the slow corner's
Liberty, and a cell is listed in the first group that takes it. The
platform's own list comes first and gives no reasons. In ``tech.tcl`` its
group carries none either, and the table below gives them.

======================================  =================================  ==========================================
group                                   cells (``sg13g2_``)                reason
======================================  =================================  ==========================================
the platform's list                     ``dfrbp_2``, ``lgcp_1``,           kept as the platform gives it. The clock
                                        ``sighold``, ``slgcp_1``           gates are used only through the
                                                                           ``clock_gate`` wrapper, ``sighold`` is a
                                                                           bus keeper that the kit's Liberty marks
                                                                           dont-use, and ``dfrbp_2`` is a flop
                                                                           with QN
flops with a set pin                    ``sdfbbp_1``                       no register has a set
flops with two outputs                  ``dfrbp_1``, ``sdfrbp_1``,         registers map to ``dfrbpq`` and scan to
                                        ``sdfrbp_2``                       ``sdfrbpq``
latches                                 ``dlhq_1``, ``dlhr_1``,            no chain changes clock, so none needs a
                                        ``dlhrq_1``, ``dllr_1``,           lockup latch
                                        ``dllrq_1``
tri-state outputs                       ``ebufn_2/4/8``, ``einvn_2/4/8``   no net has several drivers
buffers and inverters above the         ``buf_16``, ``inv_16``             every net is held to that fanout, and a
library's fanout limit of 8                                                larger driver only loads its own driver
                                                                           more
delay cells                             ``dlygate4sd1_1``,                 freed for hold repair only
                                        ``dlygate4sd2_1``,
                                        ``dlygate4sd3_1``
======================================  =================================  ==========================================

Delay cells are the buffers whose delay at the fast corner (0.1 ns input
slew, 10 fF) is over 1.5 times that of the quickest buffer (``buf_16``,
0.074 ns). The three ``dlygate4`` cells take 0.130, 0.172 and 0.300 ns, and
every other buffer under 0.085 ns.

Hold buffers
~~~~~~~~~~~~

The hold buffers are the delay cells, slowest first: ``dlygate4sd3_1``,
``dlygate4sd2_1``, ``dlygate4sd1_1``. Hold repair after the tree takes them
off the dont-use list while it runs and puts them back, so no other step
can use them.

Clock cells
~~~~~~~~~~~

=======================  ========================================================  ==========================
item                     derivation                                                value
=======================  ========================================================  ==========================
fanout limit             the Liberty's ``default_max_fanout``                      8
leaf load                8 sinks at the largest clock pin capacitance of a         49.6 fF
                         register or clock gate (4.98 fF, typical), and a leaf
                         net of 62 um at the clock wire capacitance
leaf net                 0.7 x sqrt(8 a), over the area a of eight scan flops at   62 um
                         52% utilization
clock buffers            buffers off the dont-use list whose transition at the     ``buf_2`` (99 ps),
                         leaf load, from a 150 ps input, is within 150 ps at the   ``buf_4`` (62 ps),
                         typical corner                                            ``buf_8`` (41 ps)
root buffer              the strongest clock buffer                                ``buf_8``
tree buffer              the reach of the tree's branches (Clocking section),      ``buf_16``
                         set in each level's finish settings
clock gate               the integrated clock gate with a test enable (SCE)        ``slgcp_1``
clock-path slew, slow    150 ps times the smallest ratio of slow to typical        0.220 ns
                         transition of the clock buffers at the leaf load
                         (1.479), rounded down to 5 ps
=======================  ========================================================  ==========================

``sg13g2_buf_1`` reaches 184 ps at the leaf load and is left out. The
constraints of both levels carry the fanout limit and the clock-path slew
as typed values, equal to the generated ones.

Layer table and stage margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layer table and the setup margins of placement (0.38 ns) and the clock
tree (0.23 ns) are derived in Timing budgets, sections Wire parasitics and
Stage margins. The table's one fitted input is the track use on each layer.
The partition's comes from a least-squares fit to the extracted nets of both
levels of run 14. The top has a track use of its own, centred on its long
nets of run 16, and the flow takes the top's table whenever the loaded block
is the top. The margins follow from the partition's table, and grew from
0.34 and 0.19 ns to 0.38 and 0.23 ns when that table was fitted (run 16).
They are the same at both levels. Neither the table nor the margins have
changed since run 17, so these runs still give their origin.

The later stages' margins are settings of each level, not of the
generator, and rest on runs. Repair on the global routes works to 0.30 ns
in the partition and to 0.15 ns at the top. The partition's worst path lost
0.44 ns from the global route to extraction in run 12, and the fitted table
removes only about a third of that. Hold repair after the tree works to
0.10 ns at both levels, since 0.03 ns left -19 ps at the fast corner in
run 10.

Correlation
~~~~~~~~~~~

Two of the project's checks measure the set-up against each routed level.
The layer RC correlation (``make rc-correlation-LEVEL``) is measured as the
specification sets out in section Layer RC correlation. Every routed net
over 100 um gets the table's capacitance for its length on each layer, which
is compared with its extracted capacitance, and 90% of the nets must lie
within 10%. The stage-margin check (``make stage-margins-LEVEL``) times the
functional mode at the slow corner after placement, after the tree and on
the routed, extracted layout. It passes when no endpoint that met the
stage's margin misses by more than 100 ps after routing.

=================================================  ===============  ===============  ===============  ===============  =======
figure                                             run 14           run 16           run 17           run 37           target
=================================================  ===============  ===============  ===============  ===============  =======
partition, nets within 10%, typical                24.2% of 5,564   57.1% of 5,662   57.1%            54.7% of 5,658   90%
partition, nets within 10%, slow and fast          22.8%, 23.9%     57.2%, 57.2%                      54.8%, 54.7%     90%
partition, mean and spread of the error            -15.0%, 13.3%    +3.7%, 14.9%                      +3.8%, 14.6%
top, nets within 10%, typical                      6.1% of 4,355    42.5% of 4,363   68.3% of 4,363   69.3% of 5,354   90%
top, nets within 10%, slow and fast                5.8%, 6.3%       40.1%, 46.0%     67.1%, 65.7%     68.7%, 66.6%     90%
top, mean and spread of the error                  26% low          -4.2%, 17.6%                      +4.1%, 16.6%
partition, endpoints over 100 ps, placement and    1, 1             0, 0                              0, 0             0
tree
top, endpoints over 100 ps, placement and tree     62, 62           12, 12           2, 2             0, 0             0
=================================================  ===============  ===============  ===============  ===============  =======

The error is table over extraction less one, and its spread is one standard
deviation over the nets, both at the typical corner. Runs 14, 16 and 37
measured their own layouts. Run 32, release 1.1, read the partition's
column of run 37 and 70.9% of 4,724 top nets (typical), with the strip at
33.7%: the strip at 54.9% has more long nets at the top. Run 17 built no layout. It measured run 16's
layouts again with the top's own table and with the constraints that give
the top's register read path two cycles.

The layer RC target is missed at both levels after three attempts, each
measured on run 16's layouts at the typical corner (runs, record 17):

================================================  ==========  ==========
layer table                                       partition   top
================================================  ==========  ==========
kit rules at an even 30% track use (run 14)       23.1%       6.0%
one least-squares fit to both levels (run 16)     57.1%       42.5%
the top with a track use of its own (run 17)      57.1%       68.3%
================================================  ==========  ==========

With the tables that the flow now uses, run 37 reads 54.7% (partition) and
69.3% (top) at the typical corner. What limits them is how much of each
net's length runs beside another wire on the next track of its layer. On
run 16's nets that share sets the error (correlation -0.84 in the partition,
-0.75 at the top, run 17), it is
settled only by detailed routing, and it spreads far wider from net to net
than the 0.11 about the assumed share within which one capacitance per
layer keeps a net within 10%. Two values per layer, one for a lone wire and
one for a wire with neighbours on both sides, would put 98.5% and 96.0% of
the nets within 10%, but only with each net's own share, which the flow
does not know before routing.

The fourth and fifth attempts change the routing instead of the table.
With ``LONG_NET_RULE = 1`` the partition's global-route stage puts a
non-default rule on every net whose estimate from placement reaches 70 um
(7,822 nets in run 38), once the repair on the global routes is done, and
routes every net again. The rule's spacing is just over the gap to the next
track (0.23 um on Metal3 and Metal5, 0.29 um on Metal4), so that each long
net runs as a lone wire on those layers. Nets with a pin in the SRAM pair's
band keep the default spacing, since the pair's channel is full at one
track a net. Reserves of 0.5 on Metal2, and of 0.3 on Metal3 outside the
band, move long wire up to Metal4 and Metal5. Run 38 put the rule on Metal2
as well, where it conflicted with the neighbouring pins' stubs and left
53,036 violations after two passes of detailed routing. The installed global
router stops at the top under the rule (``GRT-0228``, an underflow in its
accounting of rule nets). Run 39, with the rule off Metal2, routed to no
violation, with its antenna repair in 2 h 30 min against run 37's 27
minutes to no violation, and 3.7% more wire.

================================================  =========  =========  =========
partition, run 39, layer table                    typical    slow       fast
================================================  =========  =========  =========
the flow's table                                  10.4%      11.1%      9.8%
lone wire on Metal3 to Metal5 at run 39's use     35.9%      34.7%      35.7%
least-squares fit to run 39's nets                52.3%
================================================  =========  =========  =========

The rule holds the next track free: the median share of a long net's
length beside a wire there fell from 35% to 5%. The error then follows the
share on the second track, where the rule puts the nearest neighbour
(correlation -0.53 on the 5,297 nets under a rule), and that share spreads
from 0 to 80% as long nets bundle with one track between them in the
core's centre and run alone elsewhere. The 451 long nets of the SRAM band,
which keep the default spacing, read 42% below the lone-wire table. A fit
to half of the nets, judged on the other half, put 50.3% and 54.5% within
10%, so run 39's layout is no closer to the target than run 37's with any
one value per layer. At the top, with the rule given to detailed routing
alone, the first pass left 340,594 violations (run 37's: 16,377). Run 39's
partition also lost 0.34 ns of setup to the second global route and broke
a slew, a capacitance and a clock-pin slew limit at sign-off. The layer RC
target stays missed, with run 37's figures, and the flow keeps
``LONG_NET_RULE = 0``.

The stage margins hold in the partition (run 16). At the top, all 12
endpoints that broke the rule in run 16 were on the register read path into
``u_regs/ack_rdata`` (worst ``ack_rdata[25]``, +0.515 ns after placement and
-0.294 ns after routing). That path runs from the register block through the
mask readback of the map assembler, whose 18 mask words lie along the
strip, and back, and it lost up to 1.08 ns from placement to routing. A
placement margin of 0.97 ns (0.86 ns after the tree) would have been needed,
over 13% of the cycle on every endpoint. A trial of run 16 with a margin of
0.45 ns on the global routes still lost 0.58 ns on it from the global route
to extraction. The constraints now give the path from the command address
two cycles, with an assertion that covers it. Two endpoints remained in
run 17 (``ack_rdata[4]`` and ``ack_rdata[14]``, +1.82 ns after placement and
-0.13 ns after routing). Their paths start at ``u_regs/reg_write``, which
also drives the register bus to the four partitions, and after routing its
first buffer alone took 1.12 ns on that load. Runs 20, 32 and 37 have no
endpoint that breaks the rule at either level, after placement or after
the tree.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads the layout reports that the flow writes
after floorplan and after placement (``flow/lib/report.tcl``), and fails on
any rule below, or on a report it cannot read. Utilization is the cell area
at floorplan over the rows that can take cells: rows stop at macros and
halos, placement blockages come off whole, and at the top the keep-out comes
off as W/5 x H/10 whether it is blocked or not.

=====================================  ==============================================
rule                                   bound
=====================================  ==============================================
partition utilization at floorplan     52% within 2 points
top strip utilization at floorplan     56% within 2 points
SRAMs                                  two, R0 above MX, east edges within a site
                                       and the upper north edge within a row of the
                                       core, channel 30 to 60
partition band                         every non-sample pin on the north edge, no
                                       wider than the flow's band width
pin order                              samples and frames in link order
top partitions                         ``u_part0`` to ``u_part3``, R0, one row in
                                       link order, channels at most 30, rows below
keep-out                               hard blockage of W/5 x H/10 at the north-east
                                       corner, obstruction on all seven layers, no
                                       cell, pin or supply shape in it, at least 10
                                       above the partitions, the north pins of
                                       ``u_part3`` at least 10 west of it
top pins                               as in the table above
chains                                 partition: four, ``core_clk`` only; top:
                                       16 to 18 on ``core_clk``, 19 on ``hclk``;
                                       every flip-flop on a chain, none ends on a
                                       first synchroniser stage, no fork
layers                                 signal routing Metal2 to Metal5 (partition),
                                       Metal2 to TopMetal1 (top); supply pins on
                                       TopMetal1 (partition), TopMetal2 (top)
constraints                            no message while reading the SDC, no
                                       unconstrained endpoint
supply                                 every supply pin connected, both nets pass
                                       ``check_power_grid``
macros                                 fixed, on the 0.005 grid, in the core, no
                                       overlap
=====================================  ==============================================

The bad reports in ``tests/cases/floorplan`` must each fail on the rule that
their ``expect`` file names (``make -f flow.mk check-floorplan-catch``).
