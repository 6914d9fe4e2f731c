Run 35: the strip's rows spread over its height
================================================

Run 35 is the third attempt at the top logic's starting utilization of
56%, and the one taken on. It was built from commit 085aa86, whose
``STRIP_ROWS = spread`` is the default, on eight threads, in a worktree of
its own, on the partition built in the same session from the same commit.
That partition repeated run 32's: ``SIGNOFF PASS link_partition`` with
setup +0.489 ns and hold +0.080 ns, 64.7 mW. The top was judged at
placement and global route against run 32's and run 34's, and then taken
through detailed routing, the ECO and the sign-off command.

The floorplan
-------------

Run 34's band packed the top logic against the pin bands, and its wiring
then crowded the rows just above it. The map assembler and the
calibration engine, 91% of the logic, serve every link and spread over the
whole strip in either form, so most of their wiring runs along the strip
on Metal3 and Metal5. Run 35 keeps the same 27 of the 44 rows, but spread
evenly over the strip's height: the lowest row against the pin bands (for
the antenna cells of the partitions' inputs), the highest under the map
pins, and most kept rows with one free row beside them, which serves as a
horizontal channel for the cells on either side. The floorplan check read
the same 54.9% of 407,280 um2 and passed its 37 rules. Placement moved no
cell from the keep-out or from below the strip.

Figures
-------

=========================================  ===============  ===============  ===============
figure                                     run 32           run 34           run 35
=========================================  ===============  ===============  ===============
strip utilization at floorplan             33.7%            54.9%            54.9%
placement, func setup slow (ns)            +0.882           +0.282           +0.534
global route, func setup slow / fast (ns)  +0.228 / +2.751  +0.152 / +2.514  +0.160 / +2.608
global route, hold slow / fast (ns)        +0.266 / +0.065  +0.222 / +0.071  +0.206 / +0.081
global route overflow                      0                0                0
global route wire length (um)              2,462,277        2,795,565        2,651,896
Metal3 / Metal5 use                        42.6% / 36.3%    47.5% / 37.7%    48.1% / 36.6%
hold buffers, tree / global route          98 / 2           526 / 171        152 / 5
register clock arrival, slow (ns)          4.916            5.730            5.053
port register furthest from the mean (ns)  0.141            0.244            0.140
=========================================  ===============  ===============  ===============

Against the band, spreading the rows gave back 5% of the wire, most of
the clock depth (0.68 ns of the 0.81 ns that the band added) and nearly
all of its hold buffers, and moved the worst path off the register bus's
read-back. The worst path at global route is ``u_regs/command_addr[3]``
into the clock gate of ``u_map/g_mask[13]`` (+0.160 ns), the same path that
binds run 32 (``g_mask[16]``, +0.228 ns). Against run 32 the strip costs
0.068 ns of setup at global route and 7.7% of wire, and Metal3 use rises
by 5.5 points. The pictures are runs/r35_strip_placed.png and
runs/r35_strip_congestion.png. The congestion map is even over the strip,
with no stripe like run 34's.

Detailed routing
----------------

Detailed routing ended with no violation and 2,277,023 um of wire. The
final report read setup +0.252 ns at the slow corner and hold +0.021 ns at
the fast corner.

The ECO read sign-off's extraction of the routed layout as setup +0.252 ns
(slow) and hold +0.021 ns (fast), under its hold margin of 0.03 ns, with
nine pins inside its 10% slew margin on the net of ``place8875``. It sized
that buffer up (``sg13g2_buf_1`` to ``sg13g2_buf_2``), added one hold
buffer, and routed 68 nets again, which left one antenna net. The antenna
round added a diode and routed that net clean. Its check round then read::

    setup slow: eco +0.252 ns, sign-off +0.237 ns, error +15 ps
    hold slow: eco +0.247 ns, sign-off +0.247 ns, error -0 ps
    hold fast: eco +0.071 ns, sign-off +0.075 ns, error -4 ps
    setup fast: eco +2.663 ns, sign-off +2.759 ns, error -96 ps, shown, not judged
    largest error 15 ps, allowed 50 ps

The same 96 ps at the fast corner's setup had failed the round once before
this build, when the check still judged it. The cause is the ECO's
two-corner session, which takes the port budgets' reference register over
both corners, so the check now shows that figure without judging it, and
the top gets the partition's three antenna rounds (commit 44b0fac).

Sign-off
--------

The top's sign-off ran on the ECO's layout, with the partition's own run
for its black box::

    SIGNOFF PASS sesheke_laf: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The worktree had no lock beside it, so the lock comparison did not run.
The own checks, run as ``make signoff`` runs them, passed but for the
layer RC correlation at both levels, which stays pending. The floorplan
check rebuilt the floorplan and placement first, because ``rows.tcl`` had
gained its FLW-0973 stop since the build (commit 9ef911a), and that
placement repeated run 35's figures exactly.

==================================  ==================  ==================
figure                              run 32              run 35
==================================  ==================  ==================
strip utilization at floorplan      33.7%               54.9%
sign-off setup, slow (ns)           +0.371              +0.237
sign-off hold, fast (ns)            +0.071              +0.075
flat timing, setup / hold (ns)      +0.371 / +0.071     +0.237 / +0.075
port skew, slow (ns)                0.165               0.166
clock pin slew, typical (ps)        81                  101
clock path slew, slow (ps)          207                 193
IR drop VDD / VSS                   0.046%, 0.055%      0.063%, 0.052%
workload power (mW)                 269.3               269.3
cell area (um2)                     306,757             312,579
routed wire length (um)             -                   2,277,595
register clock arrival, slow (ns)   4.781               4.935
==================================  ==================  ==================

The strip costs 0.134 ns of setup at sign-off against run 32, 1.9% of cell
area (mostly the repair of the longer wires) and 20 ps of clock pin slew.
Hold, port skew and drop stay far inside their limits. The routed top is
runs/r35_top_routed.png. The strict antenna deck accepted ten TopMetal2
ratios of up to 206.7 on the partitions' pins, against 220, and found no
violation.

Not run: ``signoff run --release`` and the hand-off views, which belong to
the release build.
