Result of make signoff
======================

Written by scripts/signoff_all.sh (make signoff); do not edit.

Commit a844b2d (with uncommitted changes), 2026-12-25 07:11 UTC. Logs in build/signoff_all.

=================================  ================================================
step                               result
=================================  ================================================
sign-off link_partition            SIGNOFF FAIL link_partition (not signed off): 26 passed; failed: lvs; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
clock-report-link_partition        pass
clock-slew-link_partition          fail, pending
rc-correlation-link_partition      fail, pending
stage-margins-link_partition       pass
scan-shift-link_partition          pass
xcheck-link_partition              pass
antenna-strict-link_partition      pass
check-link_partition               pass
sign-off sesheke_laf               SIGNOFF FAIL sesheke_laf (not signed off): 26 passed; failed: drc, lvs; open: electrical, levels; not applicable: frozen, rebuilt, faults, record
clock-report-sesheke_laf           fail, pending
clock-slew-sesheke_laf             fail, pending
rc-correlation-sesheke_laf         fail, pending
stage-margins-sesheke_laf          pass
scan-shift-sesheke_laf             pass
xcheck-sesheke_laf                 pass
antenna-strict-sesheke_laf         pass
check-sesheke_laf                  fail, pending
flat-timing                        fail, pending
clock-slew-flat                    fail, pending
=================================  ================================================
