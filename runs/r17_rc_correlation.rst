Run 17: layer RC correlation by class of net
============================================

Run 16's layer table estimated 57.1% of the partition's nets over 100 um and
42.5% of the top's within 10% of extraction, where the specification asks for
90%. This run measured where the error comes from, on run 16's routed
databases and the sign-off command's extraction of them at the typical
corner. The flow's own extraction of both layouts is the same net for net. No
layout was built. The correlation check's report gives the attempts' figures
and the classes by next track, layer, vias and length. The resistance, the
other classes and the models below come from a one-off script on the same
databases and extraction. That script is not part of the repository.

Resistance
----------

With the vias counted at the technology LEF's resistance, the table's
resistance is within 10% of the extracted total for 99.9% of the partition's
long nets and all of the top's (median -0.4% and -0.3%). Vias make up a median
80% (partition) and 67% (top) of a long net's resistance. Resistance needs no
change, and the rest of this record is about capacitance.

Capacitance by class of net
---------------------------

The error is the table's estimate over the extraction, less one. The table
below is for run 16's layer table.

========================================  ====================  ====================
class of net over 100 um                  partition             top
                                          nets, within, mean    nets, within, mean
========================================  ====================  ====================
all                                       5662, 57.1%, +3.7%    4363, 42.5%, -4.2%
next track taken under 30% of length      1946, 27.2%, +17.7%   520, 23.1%, +28.8%
next track taken 30 to 50%                2931, 86.3%, -0.9%    1095, 80.5%, -0.6%
next track taken 50 to 70%                682, 25.1%, -13.0%    1802, 39.3%, -10.1%
next track taken 70% and more             103, 6.8%, -22.1%     946, 15.4%, -15.5%
covered above and below under 50%         1061, 31.3%, +13.5%   1938, 45.4%, +0.4%
beside a supply strap, 20% up             159, 40.9%, +8.9%     1305, 50.7%, -3.6%
within 10 um of a macro, 30% up           124, 48.4%, -3.9%     201, 37.8%, -7.6%
within 20 um of the die edge, 30% up      61, 49.2%, +5.1%      159, 40.9%, +7.8%
wrong-way wire, 5% up                     123, 67.5%, +4.6%     40, 65.0%, -1.7%
no wrong-way wire                         376, 34.0%, +7.3%     387, 34.1%, +6.5%
under 4 vias per 100 um                   911, 47.9%, +3.9%     1891, 45.5%, -0.3%
8 vias per 100 um and more                3138, 60.4%, +3.0%    1013, 39.1%, -9.0%
longer than 500 um                        417, 57.6%, +3.1%     937, 51.7%, -1.9%
two pins                                  1094, 51.5%, +1.3%    1618, 42.8%, -2.7%
nine pins and more                        1301, 62.9%, +2.5%    433, 44.6%, -8.6%
on a port                                 12, 8.3%, +27.0%      199, 40.7%, +18.0%
clock                                     431, 48.3%, +6.2%     365, 36.2%, -3.1%
========================================  ====================  ====================

The error follows one quantity. That quantity is the share of a net's
length that runs beside another net's wire on the next track of its own
layer. Its correlation with the error is -0.84 in the partition and -0.75 in
the top. Cover from the layers above and below follows at -0.45 and -0.29.
Straps, macros, die edges, wrong-way wire, vias, length and fanout shift the
mean error by less than 10%, and within each of those classes the error
spreads about as widely as over all nets. Nets on ports and nets without
wrong-way wire read higher than the rest because more of them run alone.
Their median share of the next track is 23% and 28% in the partition, where
all long nets have 35%. Nets whose next track is taken for 30 to 50% of
their length are within 10% at 86% and 81%. On either side of that band
the table reads high on lone wires and low on bundled ones.

The levels differ in that share. Its median is 35% in the partition and 56%
in the top, where long nets run in bundles through the channels and the
strip. A single table for both levels therefore reads low at the top.

Limits of a layer table
-----------------------

Each layer's capacitance per micron is close to a straight line in that
share. A fit of two values per layer to both levels at once, one for a lone
wire and one for a wire with neighbours on both sides along its whole
length, puts 98.5% of the partition's long nets and 96.0% of the top's
within 10%.

=========  ==================  ====================
layer      lone wire (fF/um)   neighbours (fF/um)
=========  ==================  ====================
Metal2     0.109               0.259
Metal3     0.112               0.282
Metal4     0.098               0.251
Metal5     0.097               0.273
=========  ==================  ====================

A layer table assumes one share for every net on a layer. A net is then
within 10% only while its own share stays within about 0.11 of the assumed
one, and run 16 spreads the share far wider than that at both levels. The
share is known only after detailed routing. The track use of 10 um tiles,
which a global route can see, correlates with it at 0.68 (partition) and
0.71 (top), and with the error only at -0.58 and -0.56. On run 16's nets,
the best values per layer that a search found, chosen on the same nets they
are judged on, reach 58.3% (partition) and 68.5% (top). The target can
therefore be met only if routing holds the long nets' share in a narrow band,
or if the estimate knows each net's share, which is extraction in all but
name. Neither was tried.

Three attempts
--------------

================================================  ==============  ==============
layer table                                       partition       top
================================================  ==============  ==============
1. kit rules at 30% track use (run 14)            23.1%           6.0%
2. one least-squares fit to both levels (run 16)  57.1%           42.5%
3. a table for each level, centred on its nets    57.1%           68.3%
================================================  ==============  ==============

All three rows were measured on run 16's layouts at the typical corner. On
run 14's own layouts, attempt 1 gave 24.2% and 6.1%.

The third attempt keeps the kit's rules and gives the top its own track use
(43% on Metal2, 64% on Metal3, 31% on Metal4, 77% on Metal5). These shares
place the top's table where the largest share of its long nets falls within
10%. Lone wires, many of them on ports or near the die edge, read up to 30%
high at the top and pull a least-squares fit off the bulk of the nets, so
no fit of that kind is used. Run 16's top nets were split at random into two halves. Values
chosen on either half put 67.0% and 68.4% of the other half within 10%, so
the gain is not an artefact of fitting those nets. The same search on the
partition gained 1.1 points on its own nets and none on the held-out
halves (57.0% and 57.9%), so the partition keeps its table. The flow picks
the top's values by the name of the loaded block. The correlation check
reads the same values for that level::

    FAIL link_partition typical: 57.1% of 5662 nets within 10%, 90% required
    FAIL sesheke_laf typical: 68.3% of 4363 nets within 10%, 90% required
    FAIL sesheke_laf slow: 67.1% of 4363 nets within 10%, 90% required
    FAIL sesheke_laf fast: 65.7% of 4363 nets within 10%, 90% required

The top's typical capacitance rises from 0.188 to 0.216 fF/um on Metal3,
from 0.127 to 0.137 on Metal4 and from 0.217 to 0.234 on Metal5. Its
placement wires rise by 9% (signal) and 12% (clock). The stage margins check
was run on run 16's top databases with both tables and the current
constraints. The table changes the estimates and not the routed figure:

=================================  ============  ============
top, run 16 databases              table 2       table 3
=================================  ============  ============
worst slack after placement        +0.822 ns     +0.478 ns
worst slack after the tree         +0.515 ns     +0.180 ns
median slack lost, placement       0.719 ns      0.617 ns
median slack lost, tree            0.131 ns      0.088 ns
misses over 100 ps after routing   2             2
=================================  ============  ============

Result
------

Both levels still miss the target. The partition stays at 57.1% and the top
reaches 68.3%. A table that gives one value per layer is limited by the
scatter in the next-track share, which is settled only by detailed routing. The two
rows therefore stay in signoff/pending with these figures. The top's layout
changes with its new table in the next build, and its correlation has to be
measured again on that layout. The partition's layout does not change. Via
capacitance was not added, since the via count moves the error by less than
the scatter.
