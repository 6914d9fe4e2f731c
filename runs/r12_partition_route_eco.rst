Run 12: partition detailed route, and the ECO moved into the router's session
=============================================================================

The partition of run 11 was routed from its global route. Detailed routing
took 49 minutes on six threads and ended with no violation after one round
of antenna repair::

    [INFO DRT-0199]   Number of violations = 31179.
    [INFO DRT-0199]   Number of violations = 16435.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 1 antenna violations.
    [INFO DRT-0199]   Number of violations = 0.

ECO in a session of its own
---------------------------

The ECO stage of run 11's flow read the routed database in a new OpenROAD
session, extracted it and scaled the capacitance as sign-off does. Its first
reading::

    [INFO FLW-0940] before: slow setup -0.114 hold 0.119, fast setup 1.912 hold 0.068,
                    free slow hold 0.119, free fast hold 0.068; 7 slew and 2 capacitance violations

The repairs added 21 buffers and resized two cells, and brought the slow
corner to +0.059 ns. The detailed route that followed did not treat the
design as routed. Its region query held as many Metal2 to Metal5 shapes as
that of the unrouted design, and its first pass ended with::

    [INFO DRT-0199]   Number of violations = 531279.
    Short             0  23118      2 288401      3  17479      4   3146

The same stage, tried first on run 10's final database, stopped on wires at
ports and at the SRAMs' tie inputs that the router read as non-orthogonal::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(547.47, 1251.05) end=(547.68, 1253.28),
                     layer Metal2 on net net405

Routing those nets again as well cleared the error but not the count. The
stage was stopped in both trials.

Fix
---

The ECO (``flow/lib/eco.tcl``) now runs as the hook at the end of the
detailed-route step, in the session that routed the design, where the
router takes the changed nets incrementally as it does after antenna
repair. The separate ECO stage is gone, and the route stage's key covers
the ECO script.

The layout without the ECO was finished to GDS, with its views, in a folder
of its own, so that the top could be tried on it (run 13).
