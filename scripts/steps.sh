# step NAME [--pending KEY] COMMAND..: runs one step, logs it to build/$steps_folder/NAME.log and counts it
# A failed step whose key stands in signoff/pending is a listed miss: it is counted as failed but does not fail the whole.

passed=0
failed=0
failures=()
listed=()
mkdir -p "build/$steps_folder"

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
  echo "$steps_folder: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "$steps_folder: $name passed in $((SECONDS - began)) s"
  else
    failed=$((failed + 1))
    if listed_miss "$key"; then
      listed+=("$name ($key)")
    else
      failures+=("$name")
    fi
    echo "$steps_folder: $name FAILED in $((SECONDS - began)) s; last lines of $log:"
    tail -25 "$log"
  fi
}

steps_summary() {
  if ((${#listed[@]} > 0)); then
    echo "$steps_folder: listed misses (signoff/pending): ${listed[*]}"
  fi
  if ((${#failures[@]} > 0)); then
    echo "$steps_folder: failed steps: ${failures[*]}"
  fi
  echo "$steps_folder: $passed passed, $failed failed"
  ((${#failures[@]} == 0))
}
