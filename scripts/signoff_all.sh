#!/usr/bin/env bash
# Sign-off of every level and the project's own checks on the built layouts.
#
#   signoff_all.sh LEVEL   the sign-off command whole at LEVEL, recording its
#                          figures in runs/signoff.csv, then the level's own
#                          checks; rows go to build/signoff_all/rows_LEVEL
#   signoff_all.sh         the result table of both levels' rows, with the
#                          commit, in runs/signoff_result.rst
#
# make signoff runs the partition's phase beside the top's layout, then the
# top's, then the table. Exit status: 0 when the level is SIGNOFF PASS or OPEN
# and every own check passed or stands under its key in signoff/pending.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/signoff_all
RESULT=runs/signoff_result.rst
mkdir -p "$LOGS"

# An own check's failure is pending under a row keyed CHECK, or under rows
# keyed CHECK:RULE that name every rule the check's log fails ("FAIL  RULE:"),
# with underscores for the rule's spaces.
pending_own() {
  local check=$1 log=$2 rule failed=0
  [ -f signoff/pending ] || return 1
  grep -q "^$check[[:space:]]" signoff/pending && return 0
  while IFS= read -r rule; do
    failed=1
    grep -q "^$check:${rule// /_}[[:space:]]" signoff/pending || return 1
  done < <(sed -n 's/^FAIL  \([^:]*\):.*/\1/p' "$log" | sort -u)
  [ "$failed" -eq 1 ]
}

# checks in one group share built inputs and run in turn; groups run side by side
declare -A groups
groups[link_partition]="clock-report-link_partition,clock-slew-link_partition
  rc-correlation-link_partition,stage-margins-link_partition
  scan-shift-link_partition,xcheck-link_partition
  antenna-strict-link_partition
  check-link_partition"
groups[sesheke_laf]="clock-report-sesheke_laf,clock-slew-sesheke_laf
  flat-timing,clock-slew-flat
  rc-correlation-sesheke_laf,stage-margins-sesheke_laf
  scan-shift-sesheke_laf,xcheck-sesheke_laf
  antenna-strict-sesheke_laf
  check-sesheke_laf"

run_group() {
  local check rows=$LOGS/group_${1##*,}.rows
  for check in ${1//,/ }; do
    if make --no-print-directory "$check" >"$LOGS/$check.log" 2>&1; then
      echo "$check|pass"
    elif pending_own "$check" "$LOGS/$check.log"; then
      echo "$check|fail, pending"
    else
      echo "$check|fail"
    fi
  done > "$rows"
}

level_phase() {
  local level=$1 log=$LOGS/signoff_$1.log verdict group rows=$LOGS/rows_$1 bad=0
  signoff run signoff/$level.toml --record >"$log" 2>&1
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$log" | tail -1)
  [ -n "$verdict" ] || verdict="no verdict line (see $log)"
  case $verdict in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
    *) bad=1 ;;
  esac
  echo "sign-off $level|$verdict" > "$rows"

  # the ECO stage's result, written before the layout was judged
  if [ -f "build/$level/eco.status" ]; then
    cp "build/$level/eco.status" "$LOGS/eco-$level.log"
  else
    echo "no ECO status in build/$level" > "$LOGS/eco-$level.log"
  fi
  if grep -q '^pass' "$LOGS/eco-$level.log"; then
    echo "eco-$level|pass" >> "$rows"
  else
    echo "eco-$level|fail" >> "$rows"
  fi

  for group in ${groups[$level]}; do
    run_group "$group" &
  done
  wait
  for group in ${groups[$level]}; do
    cat "$LOGS/group_${group##*,}.rows" >> "$rows"
  done
  grep -q '|fail$' "$rows" && bad=1
  return $bad
}

if [ $# -eq 1 ]; then
  level_phase "$1"
  exit $?
fi

commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
# runs/signoff.csv and this table are this run's own outputs, written by the
# level phases before this point, so they do not mark the checkout as changed
if [ -n "$(git status --porcelain --untracked-files=no -- . ':!runs/signoff.csv' ':!runs/signoff_result.rst' 2>/dev/null)" ]; then
  commit="$commit (with uncommitted changes)"
fi
# own checks are judged again against the pending list as it stands now
bad=0
for level in link_partition sesheke_laf; do
  if [ ! -f "$LOGS/rows_$level" ]; then
    echo "sign-off $level|not run" > "$LOGS/rows_$level"
  fi
  while IFS='|' read -r step result; do
    case $result in
      fail*)
        if pending_own "$step" "$LOGS/$step.log"; then result="fail, pending"; else result=fail; fi ;;
    esac
    echo "$step|$result"
  done < "$LOGS/rows_$level" > "$LOGS/rows_$level.judged"
  mv "$LOGS/rows_$level.judged" "$LOGS/rows_$level"
  if grep -q '|fail$\||not run$\||no verdict' "$LOGS/rows_$level" \
      || ! grep -q '|SIGNOFF \(PASS\|OPEN\)' "$LOGS/rows_$level"; then
    bad=1
  fi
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
  cat "$LOGS/rows_link_partition" "$LOGS/rows_sesheke_laf" | while IFS='|' read -r step result; do
    printf '%-33s  %s\n' "$step" "$result"
  done
  echo "=================================  ================================================"
} >"$RESULT"
cat "$RESULT"
exit $bad
