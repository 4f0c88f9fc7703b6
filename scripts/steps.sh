# Step runner shared by scripts/check.sh and scripts/signoff.sh. A step's
# output goes to $STEP_LOG/NAME.log, and its result line is printed when it
# ends. Steps started with step_bg run side by side until step_join.
passed=0
failed=0
failures=()
background=()

step_report() {
  local name=$1 status=$2 seconds=$3
  local log=$STEP_LOG/$name.log
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name  ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($seconds s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"$STEP_LOG/$name.log" 2>&1
  local status=$?
  step_report "$name" "$status" $((SECONDS - start))
  return "$status"
}

# A background step writes its status and time beside its log.
step_bg() {
  local name=$1
  shift
  rm -f "$STEP_LOG/$name.status"
  (
    start=$SECONDS
    "$@" >"$STEP_LOG/$name.log" 2>&1
    echo "$? $((SECONDS - start))" >"$STEP_LOG/$name.status"
  ) &
  background+=("$name:$!")
}

# A background step that left no status counts as failed.
step_join() {
  local entry name pid status seconds
  for entry in "${background[@]}"; do
    name=${entry%%:*}
    pid=${entry##*:}
    wait "$pid"
    if [ -s "$STEP_LOG/$name.status" ]; then
      read -r status seconds <"$STEP_LOG/$name.status"
    else
      status=1
      seconds=0
      echo "no status from step $name" >>"$STEP_LOG/$name.log"
    fi
    step_report "$name" "$status" "$seconds"
  done
  background=()
}

step_summary() {
  echo
  if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
