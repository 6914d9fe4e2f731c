Result of make signoff
======================

Written by scripts/signoff_all.sh (make signoff); do not edit.

Commit a2892f6 (with uncommitted changes), 2026-12-28 17:58 UTC. Logs in build/signoff_all.

=================================  ================================================
step                               result
=================================  ================================================
sign-off link_partition            SIGNOFF PASS link_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
eco-link_partition                 pass
clock-report-link_partition        pass
clock-slew-link_partition          fail, pending
rc-correlation-link_partition      fail, pending
stage-margins-link_partition       pass
scan-shift-link_partition          pass
xcheck-link_partition              pass
antenna-strict-link_partition      pass
check-link_partition               pass
sign-off sesheke_laf               SIGNOFF PASS sesheke_laf: 30 passed; not applicable: frozen, rebuilt, faults, record
eco-sesheke_laf                    pass
clock-report-sesheke_laf           pass
clock-slew-sesheke_laf             pass
flat-timing                        pass
clock-slew-flat                    fail
rc-correlation-sesheke_laf         fail, pending
stage-margins-sesheke_laf          pass
scan-shift-sesheke_laf             pass
xcheck-sesheke_laf                 pass
antenna-strict-sesheke_laf         pass
check-sesheke_laf                  pass
=================================  ================================================
