Hand-off views of run 16
========================

The hand-off views of both levels were built by ``make handoff`` from run 16's
layouts (``build/link_partition/final.odb`` and ``final.gds`` of 23:11,
``build/sesheke_laf/final.odb`` and ``final.gds`` of 00:10) and the
constraints of commit fc65b31. ``make handoff handoff-compare`` took 2 min 19 s
on two jobs from an empty ``build/handoff``, wrote only there, and started no
layout step. No view is committed.

Views
-----

Every view of a level lands in ``build/handoff/LEVEL/``.

========================  ===============================================================
file                      content
========================  ===============================================================
LEVEL.gds                 GDS; the top's holds the four routed partitions
LEVEL.lef                 abstract with pins, supply pins, obstructions and antenna values
LEVEL_slow.lib            timing model, slow corner (1.08 V, 125 C)
LEVEL_typ.lib             timing model, typical corner (1.20 V, 25 C)
LEVEL_fast.lib            timing model, fast corner (1.32 V, -40 C)
LEVEL.v                   netlist without supply pins
LEVEL.pg.v                netlist with supply pins
LEVEL_slow.spef           extraction, capacitance times 1.12
LEVEL_typ.spef            extraction, nominal
LEVEL_fast.spef           extraction, capacitance times 0.88
LEVEL_func.sdc            constraints of the functional mode
LEVEL_shift.sdc           constraints of the scan shift mode
compare.rpt               timing model against the level's own layout (below)
========================  ===============================================================

Each timing model is written in an OpenROAD session with only its corner
loaded, from the level's SDC with ``SDC_FOR_VIEWS`` set, so that no input
carries a driving cell. The top's models read the partition's own model of
the same corner. The SPEF is OpenROAD's extraction of the final database with
the flow's rules, scaled as sign-off scales it. It needs no sign-off run, and
it equals the flow's ``6_final.spef`` byte for byte and sign-off's run 16
extraction value for value (only the escaping of ``/`` in 4,968 net names
differs). The SDCs are the level's constraints read with ``SIGNOFF_MODE`` set
to the mode after the tree, and written out by ``write_sdc``, so that they
need no project variable and no sourced file. Their port delays count from the
register clock pin that sign-off picks at the slow corner (``-reference_pin``),
which only a reader of the netlist can use.

The partition's LEF carries the 473 signal pins and VDD and VSS on
TopMetal1, the top's 1,692 signal pins and VDD and VSS on TopMetal2. Metal1
to Metal5 are blocked over the outline with a window at each pin, as in
``build/link_partition/views``.

Checks on the views
-------------------

=============================================  ==============================================
check                                          result
=============================================  ==============================================
partition models against ``views/`` (read by   identical at all three corners; LEF identical
the top's layout)                              apart from the antenna lines
netlists against sign-off's own export         identical, both levels, with and without
                                               supply pins
slow SPEF and netlist read together (sta)      every driver annotated except unloaded
                                               inputs, clock dummy loads and unused SRAM
                                               outputs (494 partition, 29 top)
partition SDCs, slow corner (sta)              func +0.6728 / +0.1935 ns, shift +6.4824 /
                                               +0.1936 ns, as sign-off
top SDCs, slow corner (sta)                    shift +3.9355 / +0.1929 ns, as sign-off; func
                                               setup -0.1287 ns against sign-off's -0.2937
fast corner, same SDCs (sta)                   hold as sign-off at both levels; setup within
                                               3 ps (partition) and 15 ps (top, func)
top GDS (gds.py)                               ``link_partition`` placed 4 times, 13,177,985
                                               shapes on 34 layers, as in the partition's GDS
=============================================  ==============================================

The top's functional SDC differs from the one that run 16 was signed off with.
Commit fc65b31 gave the register read path two cycles, so the worst func path
is now ``u_regs/reg_write`` to ``u_regs/ack_rdata[4]`` at -0.129 ns. The views
follow the constraints in the tree, and are rebuilt when they change.

At the fast and typical corners sign-off picks another reference register for
the port delays than the slow one in the SDCs, which moves port paths by a few
picoseconds (up to 3 ps in the partition).

The top's ``final.gds`` holds every shape of the 219 library and via cells
that the partition's GDS also holds twice, because the flow's merge reads each
such cell once from the kit (or the top's DEF) and again from the partition's
GDS, and klayout adds the second copy to the first. The hand-off GDS takes each
of those cells once from the partition's GDS after checking that the merged
cell holds exactly twice its content. Its 49 kit cells then equal the kit's
GDS. The sign-off command's run 16 read the doubled file
(``gds`` in its configuration).

Antenna values
--------------

For each signal pin, ``flow/handoff/antenna.py`` sums over the cells on the
pin's net inside the level the gate area (``ANTENNAGATEAREA``) and the
diffusion area (``ANTENNADIFFAREA``) from the cells' LEF, and the metal and cut
area of the net on each layer, the pin's shapes included
(``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA``). Shapes are summed
without merging, so the areas are upper bounds.

=============================  ====================  ====================
pins                           partition             top
=============================  ====================  ====================
signal pins                    473                   1,692
with gate area                 228                   847
with diffusion area            229 (drivers)         841 (17 inputs with
                                                     a diode)
metal only (unloaded inputs)   16 (``reg_wdata``     21 (``haddr[31:12]``,
                               [31:16])              ``htrans[0]``)
inside route above pin layer   178                   212
=============================  ====================  ====================

Gate and diffusion areas carry no layer, so they count from the pin's own
layer. Where the route inside climbs above the pin's layer before it reaches
a gate or diode (178 and 212 pins), that area is connected only once the
higher layer is made, and a checker that also counts the partial metal area
of the lower layers reads those pins' ratios low on those layers.

Timing models against the layout
--------------------------------

``make handoff-compare`` times a few ports of each level at the slow corner
three times, with plain constraints (clocks at the func periods, propagated,
an input or output delay of 0 at each port against its own clock, 0.02 pF on
the outputs): the level's layout with its extraction and the SDC's 5%
derates, the same without derates, and the slow model under a wrapper with
the derates. The top's layout is read with the partitions by their model, as
its own model was written. A setup or hold value is the port's requirement
against the clock at the level's clock pin; a clock-to-output value is the
arrival at the port. Values are in ns, and the full report lists the pins
at the other end.

=================  ===================  =======  =======  =============
port               check                layout   model    model - layout
=================  ===================  =======  =======  =============
link_partition
-----------------------------------------------------------------------
sample_in[0]       setup                -0.467   -0.598   -0.131
sample_in[0]       hold                 0.837    0.706    -0.131
xing_phase[0]      setup                1.910    1.655    -0.255
reg_addr[0]        setup                -0.635   -0.749   -0.114
reg_wdata[0]       hold                 1.106    0.997    -0.109
scan_in[0]         setup                -0.779   -0.902   -0.123
frame_bits[0]      clock to output max  2.568    2.567    -0.001
frame_status[0]    clock to output min  2.286    2.286    0.000
reg_rdata[0]       clock to output max  3.103    3.103    0.000
reg_ack            clock to output max  2.695    2.694    -0.001
scan_out[0]        clock to output min  2.385    2.385    0.000
sesheke_laf
-----------------------------------------------------------------------
phy_sample[0]      setup                -2.073   -2.160   -0.087
bx_strobe          hold                 2.912    2.686    -0.226
cal_start          setup                -1.954   -2.206   -0.252
haddr[2]           setup                0.822    0.758    -0.064
hwdata[0]          hold                 -0.258   -0.304   -0.046
map_bits[0]        clock to output max  4.981    4.980    -0.001
cal_trigger        clock to output min  4.738    4.735    -0.003
hrdata[0]          clock to output max  1.243    1.241    -0.002
hreadyout          clock to output min  1.026    1.026    0.000
=================  ===================  =======  =======  =============

Without derates the layout gives exactly the model's value at every port of
both levels (within 1 ps). The clock-to-output arcs are written without the
derates, and the reader's own derates on the model's cells restore them to
within 3 ps. The setup and hold arcs are also written without the derates,
but no delay derate applies to a check arc. A reader of a model with the
level's derates therefore finds every port's setup and hold requirement too
small, by 5% of the clock latency and data path inside the level. That is
0.11 to 0.26 ns for the partition's inputs at the slow corner. The
partition's views in ``build/link_partition/views`` are the same files, so
the top's own flow has read setup and hold at the partitions' inputs that
much easier than sign-off, which reads the layout flat. The fast corner, where
hold binds, was not measured. An integrator must either time these levels
flat or add that margin to the models' setup and hold.

Not checked
-----------

* No tool read the LEFs with the antenna values in a check. Only OpenROAD's
  LEF reader parsed them (every pin found, values as written).
* The typical and fast models were not compared with the layout, and the top
  was not compared with both levels read flat (``make flat-timing`` does
  that for sign-off's figures).
* The hand-off GDS was not run through DRC or LVS, and the shapes it drops
  were checked only as exact repeats, not by a layout XOR.
* The ``.pg.v`` netlists were compared with sign-off's export but were not
  read by a simulator or an LVS tool.
* The models were written from the functional constraints without sign-off's
  case analysis, as the partition's views are, so they hold no mode of their
  own.

Views of release 1.0 (run 20)
-----------------------------

The released views were built by ``make -j2 handoff handoff-compare`` in the
checkout of run 20, from its layouts, after both levels were routed. It took
about three minutes and started no layout step. The top's GDS is the flow's
own from run 20 on, since the final stage now keeps one copy of each kit and
via cell (``flow/handoff/gds.py``).

The partition's slow model against its own flat timing at a few ports:

================  ===================  ======  ======  ============
port              check                flat    model   model - flat
================  ===================  ======  ======  ============
sample_in[0]      setup                -0.632  -0.761  -0.129
sample_in[0]      hold                 1.012   0.885   -0.127
xing_phase[0]     setup                1.913   1.670   -0.243
reg_addr[0]       setup                -0.740  -0.864  -0.124
frame_bits[0]     clock_to_output_max  2.613   2.613   +0.000
reg_rdata[0]      clock_to_output_max  3.120   3.119   -0.001
scan_out[0]       clock_to_output_min  2.546   2.545   -0.001
================  ===================  ======  ======  ============

As on run 16, the clock-to-output arcs agree within a picosecond, and the
setup and hold arcs lack the constraints' 5% derate, by 0.12 to 0.24 ns.
