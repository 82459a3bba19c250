# step NAME [--pending KEY] COMMAND..: runs one step, logs it to build/$steps_folder/NAME.log and counts it
# step_beside NAME [--pending KEY] COMMAND..: the same, beside the steps that follow, until wait_steps
# A failed step whose key stands in signoff/pending is a listed miss: it is counted as failed but does not fail the whole.

results=build/$steps_folder/results.tsv
mkdir -p "build/$steps_folder"
: > "$results"
beside=()

listed_miss() {
  [ -n "$1" ] && grep -q "^$1 " signoff/pending 2> /dev/null
}

step() {
  local name=$1
  shift
  local key=
  if [ "$1" = "--pending" ]; then
    key=$2
    shift 2
  fi
  local log=build/$steps_folder/$name.log
  local began=$SECONDS
  local outcome
  echo "$steps_folder: $name"
  if "$@" > "$log" 2>&1; then
    outcome=passed
    echo "$steps_folder: $name passed in $((SECONDS - began)) s"
  else
    outcome=failed
    listed_miss "$key" && outcome="listed $key"
    echo "$steps_folder: $name FAILED in $((SECONDS - began)) s; last lines of $log:"
    tail -25 "$log"
  fi
  printf '%s\t%s\t%s\t%s\n' "$name" "$outcome" "$((SECONDS - began))" "$began" >> "$results"
}

step_beside() {
  step "$@" &
  beside+=($!)
}

wait_steps() {
  for id in "${beside[@]}"; do
    wait "$id"
  done
  beside=()
}

steps_summary() {
  wait_steps
  local passed failed failures listed
  passed=$(awk -F'\t' '$2 == "passed"' "$results" | wc -l)
  failed=$(awk -F'\t' '$2 != "passed"' "$results" | wc -l)
  failures=$(awk -F'\t' '$2 == "failed" {printf " %s", $1}' "$results")
  listed=$(awk -F'\t' '$2 ~ /^listed/ {sub(/^listed /, "", $2); printf " %s (%s)", $1, $2}' "$results")
  echo "$steps_folder: step times (s): $(awk -F'\t' '{printf " %s %s", $1, $3}' "$results")"
  if [ -n "$listed" ]; then
    echo "$steps_folder: listed misses (signoff/pending):$listed"
  fi
  if [ -n "$failures" ]; then
    echo "$steps_folder: failed steps:$failures"
  fi
  echo "$steps_folder: $passed passed, $failed failed, in $SECONDS s"
  [ -z "$failures" ]
}
