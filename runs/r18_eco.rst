Run 18: the ECO on the routed layout, and the cause of run 12's loss
======================================================================

The ECO is now a stage of its own after the final stage
(``flow/eco.mk``, ``flow/lib/eco.tcl``, ``make eco-LEVEL``). It is not part
of ``make signoff``: both trials below left routing errors at sign-off, so
run 20 was signed off without it, and the stage writes its layout beside the
final one (``build/eco/LEVEL/final``), where sign-off does not read it. It
reads the level's finished
layout with the extraction that the sign-off command makes of it, mends
what that extraction shows, and writes the layout that sign-off reads. It
was tried on copies of both run-16 layouts in ``build/eco``. This run also
found why the ECO of run 12 took the partition from -0.114 to -0.333 ns.

Run 12's loss
-------------

Run 12's ECO was repeated on that run's routed partition
(``lp_r12_results/5_2_route.odb``) with the same commands, reading the
extraction that run 12 wrote before (``before_*.spef``) and after
(``after_*.spef``) its ECO. It reproduced all three of run 12's figures
(-0.114, +0.059 predicted, -0.333 after) and the 21 buffers, every one of
which is a fanout split (``fanout16697`` to ``fanout16717``). None of them
mended a slew. The worst path after the ECO::

    Startpoint: crossing_phase[1]$_DFF_PN0_
    Endpoint: u_store1/write_data[6]$_DFF_PN0_
     Fanout   Cap    Slew   Delay    Time
        2    0.179  1.132   0.946   7.056 ^ u_store1/place11591/X (sg13g2_buf_1)
        8    0.211  1.329   1.264   8.324 ^ u_store1/fanout16697/X (sg13g2_buf_1)
                                   -0.333   slack (VIOLATED)

The same path had +0.729 ns before the ECO, and the ECO predicted +0.634
for it. The cause has two parts.

* The fanout misses were not real. ``place11591`` drove eight loads and an
  antenna diode (``ANTENNA_49``), and the timer counts the diode as a load,
  so it read nine against the limit of eight. Sign-off leaves diodes out.
  All 13 fanout misses of the repeated run were of this kind (eight loads
  and one diode, or up to nine diodes on an SRAM read-data net).
* The resizer timed the new nets without wire. With only the extraction
  loaded it has no parasitics of its own (EST-0027), so the new net kept
  none, while the old net kept its whole extracted tree. ``fanout16697``
  was placed beside the driver and took the eight loads 200 um away in the
  SRAM channel, and was timed at 0.026 pF and 0.471 ns::

    Net u_store1/net16696 (ECO's estimate)   Wire capacitance: 0.0000
    Net u_store1/net11590 (ECO's estimate)   Wire capacitance: 0.1796

  Once routed, both nets ran the length of the channel, and the stage took
  1.264 ns.

Of the 0.967 ns between the prediction and the result on this path,
0.793 ns is the stage of ``fanout16697`` and 0.177 ns the two gates after
it, which its 1.33 ns slew slowed. The stages ahead of it are within 20 ps
of the prediction, and the route after the ECO was clean, so the router
had no part in the loss.

The stage
---------

``make eco-LEVEL`` runs one round after ``final-LEVEL``:

1. ``signoff run`` on a copy of the level's configuration whose
   ``[files]`` name the finished layout, with ``--only parasitics``. That
   is the smallest selection that writes ``parasitics/*.spef``, and it runs
   the timing sessions too.
2. A new OpenROAD session (``flow/lib/eco.tcl``) reads the layout and that
   extraction per corner (``read_spef -corner``) in the functional mode.
   With no slack, slew, capacitance or fanout miss it stops, and the layout
   is copied through.
3. The driver of each net over a slew or capacitance limit is sized up
   within its function. The net and its extraction stay as they were, so
   the timer's figure stays true. ``repair_design`` takes what is left,
   with the diode-inflated nets set ``dont_touch``, then ``repair_timing``
   for setup and hold. Unchanged cells are LOCKED around
   ``detailed_placement``.
4. Every net on a changed cell, on any cell within 5 um of one, and every
   signal net whose pins surround such an area loses its wires and is
   routed again (``global_route -start_incremental`` and
   ``-end_incremental``, ``detailed_route``). Every other net loses its
   guides. Antennas are repaired up to three times at the partition. Fill
   and ``global_connect`` follow, and the result is written as
   ``6_1_fill.odb`` of the flow variant ``eco``, which
   ``make do-6_report do-gds`` finishes.
5. A check round runs sign-off on the result with ``--only
   parasitics,slack,electrical,routing,antenna``. It fails when sign-off
   fails an item that is not pending, or when the slack that the ECO
   predicted in step 3 differs from sign-off's by more than 50 ps at
   either corner, for setup or hold.

Three hazards were met on the way:

* A detailed route in a new session takes every net with a guide as
  unrouted and routes it again over its own wires. That is what run 12's
  first trial met (530,000 shorts). Only the nets to be routed again keep
  guides now.
* In a new session the router marks 3,267 spacing errors on Metal1 and
  Metal2 of the untouched partition, which sign-off's routing check passes.
  It cannot clear them, so the route is held to three iterations, and
  sign-off's own checker judges the routing.
* Sign-off unescapes the slashes that the tree builder puts in names under
  a kept module (``clkbuf_0_g_link\[0\].u_delay\/display_clk``), so its
  extraction does not name those nets as the flow's database does. Read as
  they stand, 2,000 clock nets went unannotated, and hold at the fast
  corner read +0.006 ns for +0.061. The names are unescaped while the
  extraction is read and escaped again afterwards.

Trials on run 16
----------------

Each trial ran one round on a copy of the run-16 layout with four threads.
The round at the top was held to electrical repairs, since its setup miss
on the register read path is to be met in the constraints and not by the
ECO. The times of each step:

===========================================  ==============  ==============
step                                         partition       top
===========================================  ==============  ==============
sign-off extraction (``--only parasitics``)  117 s           46 s
ECO session, to the extraction of its        857 s           301 s
result
finishing (``do-6_report do-gds``)           185 s           76 s
check round (five checks)                    259 s           99 s
===========================================  ==============  ==============

Partition
~~~~~~~~~

The three SRAM data inputs over the macro's limit are driven by three
``sg13g2_buf_2`` cells in ``u_store1/u_sram``, which the ECO sized up to
``sg13g2_buf_4``. No other repair had work to do, and 81 nets were routed
again. Sign-off of the result, against the layout of run 16:

==============================  ==============  ==============  ==============
figure                          run 16          ECO predicted   sign-off of
                                                                the ECO
==============================  ==============  ==============  ==============
setup WNS, func, slow           +0.673 ns       +0.705 ns       +0.675 ns
hold WNS, func, fast            +0.061 ns       +0.061 ns       +0.066 ns
slew misses, slow               3               0               0
routing                         pass            -               1 short
==============================  ==============  ==============  ==============

The prediction missed sign-off by 30 ps for setup at the slow corner and
5 ps for hold at the fast corner, within the 50 ps allowed. The 30 ps were
already there before any change (+0.705 against +0.673 on the same
extraction), on the path to ``scan_out[2]``, and come from timing both
corners in one session, which sign-off does not. Sign-off's electrical
check now finds nothing under the pending row ``link_partition:electrical``.

The routing failed on one short on Metal2 at (729.20, 1086.96) um, between
the input net of the resized ``u_store1/u_sram/place14828`` and
``u_store0/net12119``, a net with no pin near it that crosses the cell.
With no guide the router could not move it, and three iterations left the
short. The stage now also routes again every signal net whose pins
surround a changed cell.

A second trial with that change (141 nets routed again) took 1,550 s in
the ECO session. The short was gone, and the router ended below the count
of the untouched layout (3,263 markers). One antenna then needed a diode,
and the detailed route that followed in the same session doubled the
marker count (6,526) and left five nets open
(``g_link[21].u_delay/_042_`` to ``_044_`` and two more), which sign-off's
routing and parasitics checks failed. A rerouted net in the channel also
put ``u_store1/u_sram/u_macro/A_DIN[25]`` 4 ps over the limit (0.5994 ns).
Slack at sign-off was +0.673 ns (setup, slow) and +0.066 ns (hold, fast),
against the predicted +0.705 and +0.061: errors of 32 and 5 ps. A second
detailed route in one session is therefore not to be trusted, and the
antenna repair must run in a session of its own.

Top
~~~

The one slew miss is at ``place8169/A``, at the far end of a 3 mm net from
``place8170``. The ECO sized ``place8170`` up from ``sg13g2_buf_4`` to
``sg13g2_buf_8`` and predicted the slew met. 122 nets were routed again,
among them that net, since the larger cell had moved 7 um. Sign-off of the
result:

==============================  ==============  ==============  ==============
figure                          run 16 layout   ECO predicted   sign-off of
                                                                the ECO
==============================  ==============  ==============  ==============
setup WNS, func, slow           -0.129 ns       -0.129 ns       -0.090 ns
hold WNS, func, fast            +0.039 ns       +0.039 ns       +0.025 ns
slew misses, slow               1 (2.583 ns)    0               5 (worst
                                                                3.342 ns)
routing shorts                  0               -               4
==============================  ==============  ==============  ==============

The largest error of the prediction was 39 ps (setup, slow), so the slack
itself stayed within the 50 ps, but the round made the layout worse. The
new route of the 3 mm net is longer, and its slew is set by the wire, not
by its driver. Three nets into ``u_map/g_mask[8..10].word[27]`` that were
routed again went over the limit too, and four shorts on Metal2 remained
near the partitions' north edge. The check round failed, as it must. A
long net like this one needs a repeater, which belongs in the top's flow
(its repair on the global routes), and the ECO should be kept from the top
until it leaves a rerouted net's path as it was.

The run-16 top layout read here gives setup -0.129 ns, not run 16's
-0.294, because sign-off reads the partition's views in
``build/link_partition/views``, which were written again after run 16.

What was not checked
--------------------

* The stage was run by hand on copies (``make -f Makefile -f
  flow/eco.mk eco-round-LEVEL`` with ``ECO_INPUT`` and ``ECO_OUTPUT`` set),
  not from ``make signoff``. The keyed rule ``eco-LEVEL`` and the renamed
  output of the final stage are not in the flow yet.
* The shift mode is not repaired: the session times the functional mode
  only. Sign-off's hold in shift mode was read in the check round and
  passed at the partition.
* Repair by ``repair_design`` and ``repair_timing`` was not exercised by
  either trial: sizing met the partition's slews, and neither level had a
  setup or hold miss to mend. Their new nets are timed without wire, so
  their predictions can be optimistic, as in run 12.
* The router's own marker count cannot show whether the ECO's routing is
  clean in a new session (3,267 false markers on the untouched
  partition); only sign-off's routing check was trusted.
* The ECO counts four fanout misses at the top (eight loads, diodes aside)
  that sign-off does not report. They were not examined, and nothing
  repairs them.
* The flow's own extraction of the result failed at the top with
  STA-0341 in the first try and is now only logged. The check round does
  not depend on it. In the partition's second trial it read +0.707 ns and
  one slew miss, close to sign-off.
* The check round's rule that a pending row may not hide a slew the ECO
  meant to meet was added after the partition's second trial started, so
  that trial printed the new A_DIN[25] miss as open.
* The diode count also reaches the flow's repairs at the top, where
  diodes are placed before global routing. That was not examined.
* DRC, LVS, equivalence and the partition's views were not run on the
  ECO's results.
