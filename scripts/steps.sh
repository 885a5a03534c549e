# steps of a check run, logged one file each under STEP_LOGS; slow ones may run side by side
mkdir -p "$STEP_LOGS"
passed=0
failed=0
declare -A jobs

report() {
  local name=$1 status=$2 lines=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (last lines of $STEP_LOGS/$name.log follow)"
    tail -n "$lines" "$STEP_LOGS/$name.log"
  fi
}

step() {
  local name=$1
  shift
  "$@" > "$STEP_LOGS/$name.log" 2>&1
  report "$name" $? 30
}

# a step in the background, reported by finish
start() {
  local name=$1
  shift
  "$@" > "$STEP_LOGS/$name.log" 2>&1 &
  jobs[$name]=$!
}

finish() {
  local name
  for name in "$@"; do
    wait "${jobs[$name]}"
    report "$name" $? 40
  done
}

summary() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
