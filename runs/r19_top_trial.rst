Run 19: trial of the top's closure fixes
========================================

The top was built from synthesis to GDS on six threads with run 16's
partition views and GDS, to try the closure fixes of the top before the
full build: the register read path on two cycles, the long clock leaves
rejoined near their sinks, input buffers on the chains, a slew margin of 30%,
antenna repair after detailed routing, and global routing without the
congestion allowance. It started from commit 4c7b1d2, with the layer table of
the top's own track use (run 17). The layout is not signed off and its
figures are the flow's own timing reports.

Two starts failed, and each gave a fix before the full build:

* The hold repair after the tree stopped on a chain input port, because the
  input buffer placed by the stitching was dont_touch and left the repair no
  load to buffer before::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'scan_in[16]'.

  The buffer is now left free (commit 4c7b1d2).
* The routed layout's extraction named the buffer and its output net alike
  (``input_scan_in_16``), and the SPEF reader took 1,518 node references on
  those nets for pins::

    [WARNING STA-1652] .../6_final.spef line 84191, pin input_scan_in_16:22 not found.

  The one hold miss of the trial, -0.161 ns at the slow corner from
  ``scan_in[18]`` through its buffer, lies on such a net, whose wire the
  report therefore did not see. The net is now named apart from its buffer
  (commit cdc93db). The earlier partition start had the same names and was
  started again.

=======================================  ============  ============
figure                                   run 16        run 19
=======================================  ============  ============
global route, func setup slow (ns)       +0.007        +0.104
global route, hold slow / fast (ns)      +0.061        +0.155 / +0.044
overflow, every global route call        0 (allowed)   0 (not allowed)
antenna nets after detailed routing      34            0 (83 diodes)
detailed route violations                0             0
final, func setup slow, extracted (ns)   -0.294        +0.215
final, hold slow (ns)                    +0.038        -0.161 (SPEF names)
register arrivals, slow spread (ns)      0.510         1.142
=======================================  ============  ============

The read path now reads 14.7 ns of budget and is far from the worst path.
The register arrivals spread wider because the far clock groups were fed by
a chain from their old leaf buffer, 0.9 ns late at placement. The chain now
starts as many tree levels up as it has buffers, which put the groups 0.49 ns
over the mean on the same tree (commit 8412bfe), after this trial's tree was
built.

The strict antenna deck was run on the GDS of the earlier trial with the same
repair after routing (0.45 ns setup margin, run 16's configuration otherwise):
8 items at a ratio of 200, within the 220 accepted, and no violation.

Not run on this trial: the sign-off command, the own checks other than the
strict antenna deck on the earlier trial, and the clock-pin slew check.
