# step NAME [--pending KEY] COMMAND..: runs one step, logs it to build/$steps_folder/NAME.log and counts it
# step_beside NAME [--pending KEY] COMMAND..: the same, beside the steps that follow, until wait_steps
# A failed step whose key stands in signoff/pending is a listed miss: it is counted as failed but does not fail the whole.
# A step whose log shows a tool's heap corruption or crash (crash_pattern) runs once more, its first log kept as
# NAME.crash.log; the summary names it, and a second failure fails it. Yosys's read_slang inside signoff's mutants
# check once stopped with 'malloc(): unaligned tcache chunk detected' on unchanged RTL that passed before and after.

results=build/$steps_folder/results.tsv
mkdir -p "build/$steps_folder"
: > "$results"
beside=()

crash_pattern='malloc\(\): |free\(\): |double free|corrupted (size|double-linked)|Segmentation fault|core dumped'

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
  local rerun=
  echo "$steps_folder: $name"
  "$@" > "$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -Eq "$crash_pattern" "$log"; then
    rerun=rerun
    mv "$log" "build/$steps_folder/$name.crash.log"
    echo "$steps_folder: $name stopped on a tool crash after $((SECONDS - began)) s; running it once more. Crash lines:"
    grep -E "$crash_pattern" "build/$steps_folder/$name.crash.log" | head -5
    "$@" > "$log" 2>&1
    status=$?
  fi
  if [ "$status" -eq 0 ]; then
    outcome=passed
    echo "$steps_folder: $name passed in $((SECONDS - began)) s${rerun:+ (on its second run)}"
  else
    outcome=failed
    listed_miss "$key" && outcome="listed $key"
    echo "$steps_folder: $name FAILED in $((SECONDS - began)) s; last lines of $log:"
    tail -25 "$log"
  fi
  printf '%s\t%s\t%s\t%s\t%s\n' "$name" "$outcome" "$((SECONDS - began))" "$began" "$rerun" >> "$results"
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
  local reruns
  reruns=$(awk -F'\t' '$5 == "rerun" {printf " %s", $1}' "$results")
  echo "$steps_folder: step times (s): $(awk -F'\t' '{printf " %s %s", $1, $3}' "$results")"
  if [ -n "$reruns" ]; then
    echo "$steps_folder: run twice after a tool crash (first logs in build/$steps_folder/*.crash.log):$reruns"
  fi
  if [ -n "$listed" ]; then
    echo "$steps_folder: listed misses (signoff/pending):$listed"
  fi
  if [ -n "$failures" ]; then
    echo "$steps_folder: failed steps:$failures"
  fi
  echo "$steps_folder: $passed passed, $failed failed, in $SECONDS s"
  [ -z "$failures" ]
}
