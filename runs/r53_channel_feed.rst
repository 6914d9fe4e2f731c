Run 53: the SRAM channel's clock, trials of the tree's repair
=============================================================

Runs 49 and 51 clocked the stores' registers in the channel between the
SRAMs about 0.2 ns after the mean on the global routes and 0.26 ns on the
extraction, for a spread of 0.374 and 0.400 ns against release 1.3's
0.283 ns. The tree builder gives the channel's registers leaf buffers
there, driven from nets whose drivers stand south of the lower SRAM. Those
nets route round the pair's west end: ``clock_split_9``'s net read 0.20 pF
on the placement estimate and 0.40 pF on the global routes, and the stage
it drives took 0.355 ns instead of 0.159. The tree is balanced on the
estimate, so the detour shows only after routing.

Run 53 tried the tree's repair step (``cts_repair.tcl``) on run 49's
placement in a worktree, each trial through the tree and the global routes
on eight threads. Figures are those of the flow's own timing report.

=========================================  ===========  ============  ===========
trial                                      spread       spread on     setup,
                                           after the    the global    global
                                           tree (ns)    routes (ns)   routes (ns)
=========================================  ===========  ============  ===========
none (run 49)                              0.236        0.374         +0.060
nearest tree net west of the SRAMs         0.597        not run       -
the same, up to 0.1 ns earlier than the    0.320        0.355         +0.066
buffer's own parent
the same, late groups moved again at the   0.447        not run       -
end of the step
chain at the mouth on the SRAM branch's    0.272        0.327         +0.060
tap, six stages
=========================================  ===========  ============  ===========

The first three drove each channel buffer from another net of the ungated
tree whose driver stands west of the SRAMs. Those nets differ in arrival by
up to 0.4 ns, and the wire along the channel adds its own delay, so the
channel's registers came out early or late by group; moving late groups
again loaded the feeders' other branches. The fourth takes a known point
instead: the net that the SRAM branch taps, 0.7 ns ahead of the registers,
and a chain of ``sg13g2_buf_8`` stages at the channel's mouth, about
0.09 ns each, with one feed buffer for every eight channel buffers. The
step adds stages until the channel's registers reach the mean on the
estimate::

    [INFO FLW-0929] channel feed with 0 stages: channel registers -0.582 ns about the mean
    [INFO FLW-0929] channel feed with 5 stages: channel registers -0.051 ns about the mean
    [INFO FLW-0929] channel feed with 6 stages: channel registers +0.041 ns about the mean
    [INFO FLW-0928] 14 channel buffers fed through 2 feed buffers and 6 stages from the SRAM branch's tap: +0.035 to +0.041 ns about the mean

On the global routes the channel's registers still read 0.155 ns after
the mean (1.673 against 1.517 ns): the feed nets in the congested channel
ran three to four times their half-perimeter, and the chain's nets at the
mouth twice. The step therefore aims at 0.11 ns before the mean on the
estimate, the difference measured here, which is four or five stages. That
setting was not tried in this run; it is the flow of run 54. The next
latest registers on the global routes, two aligners' error counters at
1.625 ns, put a floor of about 0.28 ns under the spread on the global
routes with this tree.
