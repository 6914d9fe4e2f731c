Run 20: make signoff of release 1.0
===================================

Run 20 is one ``make -j2 signoff`` from a clean clone with an empty build
folder, on eight threads. It built both levels from their sources to GDS,
ran the sign-off command whole at each level with ``--record``, and ran the
own checks, each level as soon as its layout was built. It started at
commit ff7bf3b. Before the top's sign-off began the clone was brought to
3dfde20, which changed only signoff/pending and scripts/signoff_all.sh, so
no stage ran again. The partition's sign-off had already run by then, with
no ``../shared`` beside the clone, so its lock check read N/A. The result
table is runs/signoff_result.rst.

Four starts of the partition before this one were stopped and started
again, each for a fault that the work of the same hour found: the top's own
layer table (run 17), the fill after reset (the specification, section
Changes after the freeze), the chain input buffers' open supplies (the
floorplan check), and the hold repair's stop on a dont_touch buffer and the
SPEF's ambiguous net names (run 19). The synthesis of the last start was
kept, with the same key.

Figures
-------

=======================================  ===============  ===============
figure                                   partition        top
=======================================  ===============  ===============
global route, func setup slow (ns)       +0.213           +0.201
global route, hold fast (ns)             +0.081           +0.033
global route overflow, every call        0                0
detailed route violations                0                0
antenna nets after routing (flow)        0                0
sign-off setup, slow (ns)                +0.114           +0.201
sign-off hold, fast (ns)                 +0.028           +0.027
sign-off clock slew, typical (ps)        114              90
workload power (mW)                      64.6             268.8
IR drop VDD / VSS                        0.053%, 0.080%   0.075%, 0.078%
logic cells                              46,407           10,809
=======================================  ===============  ===============

The top's sign-off figures equal those of its release run (run 21) on the
same layout.

What closed
-----------

* The top's register read path, -0.294 ns in run 16, now has two cycles in
  the SDC, backed by the assertion ``command_held``. Setup at the top is
  +0.201 ns, set by other paths.
* Antenna repair after detailed routing leaves no antenna net at the top,
  where run 16 had 34.
* The long clock leaf of run 16 (640 ps at the typical corner) is gone: far
  sinks move to a nearer leaf buffer of the same tree, or to a chain that
  starts as many levels up as it has buffers. The top's clock pin slew is
  90 ps at the typical corner, and the clocks check passes.
* The partition's SRAM data inputs meet their slew with the repair's 30%
  margin.
* The chains' input ports have buffers of their own at both levels.
* Global routing at the top no longer allows congestion, and no call
  overflowed.

What is open
------------

* The partition's LVS finds one short::

    fail shorts: 1 shorts: g_link[20].u_delay/_116_ [g_link[20].u_delay/_332_/Y (477.36, 1185.03)]
      with g_link[20].u_delay/_120_ [g_link[20].u_delay/_336_/Y (469.44, 1173.69)]

  The router's last iteration read no violation, and sign-off's DRC and
  routing checks pass, so two shapes of the two nets overlap without a
  spacing error. Both nets reach the B and C pins of the same eight cells.
  Run 16, the same RTL less one register on six threads, had none. The
  cause was not found in the time left, and no reroute was tried. The
  partition's verdict is SIGNOFF FAIL, and the top's LVS cannot sign the
  partition off (error) and its levels check fails.
* The top's DRC gave no result::

    ERROR drc          2 of 3 items passed, 6783 s
            error run: klayout exited with -9: 2026-12-25 06:37:53 +0000: Memory Usage (9575268K) : Executing rule GFil.d

  The kit's deck and its extra rules ran as seven KLayout processes, while
  the top's strict antenna deck, the release run of run 21 and the flat
  checks ran beside them, and the machine's 47 GB ran out. The DRC was not
  repeated alone, since it had already taken 1 h 53 min. Run 16's top, the
  same outline and partitions, was DRC clean.
* The partition has one capacitance over its limit (314.5 fF at
  ``u_store1/read_word[11]`` against 300 fF) and the top one slew (2.595 ns
  at ``place8284/A`` against 2.507 ns), both at the slow corner.
* The partition's own tree has 19 buffer inputs over the 220 ps clock-path
  limit at the slow corner (the own check ``clock-slew-link_partition``).

* Flat timing of both levels (the own check ``flat-timing``) meets setup
  (+0.112 ns) but misses hold by 0.198 ns at the slow corner and 0.138 ns
  at the fast one, on port paths from ``scan_in[16]`` and into
  ``u_timer/strobe_q``, whose input delay counts from a mean register
  arrival that flat timing takes over the partitions' registers too.

The own checks of the top ran by hand, with the same make targets and the
same script's functions, once its sign-off had passed its LVS: make's rule
ordered the top's phase after the partition's own checks, and the top's DRC
of the kit's extra rules took over an hour. The flat group was stopped once
and run again, to keep memory for that DRC.

Not checked
-----------

The ECO stage (run 18) did not run. No view other than those of
``make handoff`` was read by another tool, and the handoff GDS had no DRC or
LVS of its own.
