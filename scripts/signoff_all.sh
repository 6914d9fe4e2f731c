#!/usr/bin/env bash
# Sign-off of every level and the project's own checks on the built layouts.
# make signoff builds both levels to GDS first. The sign-off command runs
# whole at the partition and then at the top, each recording its figures in
# runs/signoff.csv; then the own checks run on the final databases and on
# sign-off's layout export. The verdicts and statuses, with the commit, go to
# runs/signoff_result.rst.
#
# Exit status: 0 when every level is SIGNOFF PASS or OPEN and every own check
# passed or stands under a key of its own in signoff/pending.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/signoff_all
RESULT=runs/signoff_result.rst
mkdir -p "$LOGS"
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
if [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then
  commit="$commit (with uncommitted changes)"
fi

rows=()
bad=0

# An own check's failure is pending under a row keyed CHECK, or under rows
# keyed CHECK:RULE that name every rule the check's log fails ("FAIL  RULE:").
pending_own() {
  local check=$1 log=$2 rule failed=0
  [ -f signoff/pending ] || return 1
  grep -q "^$check[[:space:]]" signoff/pending && return 0
  while IFS= read -r rule; do
    failed=1
    grep -q "^$check:$rule[[:space:]][[:space:]]" signoff/pending || return 1
  done < <(sed -n 's/^FAIL  \([^:]*\):.*/\1/p' "$log" | sort -u)
  [ "$failed" -eq 1 ]
}

# levels named in SIGNOFF_DONE were signed off by make already, into the same log
for level in link_partition sesheke_laf; do
  log=$LOGS/signoff_$level.log
  if [[ " ${SIGNOFF_DONE:-} " != *" $level "* ]]; then
    signoff run signoff/$level.toml --record >"$log" 2>&1
  fi
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$log" | tail -1)
  [ -n "$verdict" ] || verdict="no verdict line (see $log)"
  rows+=("sign-off $level|$verdict")
  case $verdict in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
    *) bad=1 ;;
  esac
done

own_checks="clock-report-link_partition clock-report-sesheke_laf flat-timing
  rc-correlation-link_partition rc-correlation-sesheke_laf
  stage-margins-link_partition stage-margins-sesheke_laf
  scan-shift-link_partition scan-shift-sesheke_laf
  xcheck-link_partition xcheck-sesheke_laf
  antenna-strict-link_partition antenna-strict-sesheke_laf
  clock-slew-link_partition clock-slew-sesheke_laf clock-slew-flat
  check-link_partition check-sesheke_laf"
for check in $own_checks; do
  log=$LOGS/$check.log
  if make --no-print-directory "$check" >"$log" 2>&1; then
    status=pass
  elif pending_own "$check" "$log"; then
    status="fail, pending"
  else
    status=fail
    bad=1
  fi
  rows+=("$check|$status")
done

{
  echo "Result of make signoff"
  echo "======================"
  echo
  echo "Written by scripts/signoff_all.sh (make signoff); do not edit."
  echo
  echo "Commit $commit, $(date -u '+%Y-%m-%d %H:%M UTC'). Logs in $LOGS."
  echo
  echo "=================================  ================================================"
  echo "step                               result"
  echo "=================================  ================================================"
  for row in "${rows[@]}"; do
    printf '%-33s  %s\n' "${row%%|*}" "${row#*|}"
  done
  echo "=================================  ================================================"
} >"$RESULT"
cat "$RESULT"
exit $bad
