# Step runner for scripts/ci.sh and scripts/signoff.sh, sourced by both.
# A step runs in the background with its output in $out/NAME.log; finish
# waits for the started steps and counts them.
passed=0
failed=0
missed=()
names=()
pids=()
starts=()

start() {
  local name=$1
  shift
  echo "=== $name: $*"
  "$@" > "$out/$name.log" 2>&1 &
  names+=("$name")
  pids+=($!)
  starts+=("$SECONDS")
}

finish() {
  local i
  for i in "${!pids[@]}"; do
    local name=${names[$i]}
    if wait "${pids[$i]}"; then
      passed=$((passed + 1))
      echo "--- $name passed ($((SECONDS - starts[i])) s)"
    else
      failed=$((failed + 1))
      missed+=("$name")
      echo "--- $name FAILED ($((SECONDS - starts[i])) s); the end of $out/$name.log:"
      tail -30 "$out/$name.log"
    fi
  done
  names=()
  pids=()
  starts=()
}

summary() {
  echo "$1: $passed passed, $failed failed${missed:+ (${missed[*]})}"
  [ "$failed" -eq 0 ]
}
