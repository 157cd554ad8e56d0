#!/usr/bin/env bash
# Constraint matches in stage logs

set -euo pipefail
log_dir=$1
prefix=$2

shopt -s nullglob
logs=("$log_dir"/"$prefix"*.log)
if [ ${#logs[@]} -eq 0 ]; then
  echo "check_logs: no $prefix*.log in $log_dir" >&2
  exit 1
fi

# Fail on any SDC object that matched nothing
echo "check_logs: reading ${#logs[@]} logs for constraints that match nothing"
if grep -H -E '\[WARNING STA-0(3[0-9][0-9]|4[0-9][0-9])\].*(not found|no valid objects)' "${logs[@]}"; then
  echo "check_logs: constraints match nothing" >&2
  exit 1
fi
echo "check_logs: every constraint matched"

# Fail on a global placement that diverged
# The placer then goes back to an earlier snapshot and carries on, short of its overflow target.
if grep -H -E '\[WARNING GPL-0(323|324|998|999)\]' "${logs[@]}"; then
  echo "check_logs: global placement diverged and went back to a snapshot" >&2
  exit 1
fi
echo "check_logs: no placement divergence"
