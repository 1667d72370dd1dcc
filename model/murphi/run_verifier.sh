#!/bin/sh
# Run one Murphi verifier and hold it to its expected outcome: run_verifier.sh pass|fail VERIFIER
expect=$1
verifier=$2
log=$verifier.log

start=$(date +%s)
"$verifier" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

states=$(grep -E '[0-9]+ states, [0-9]+ rules fired' "$log")
error=$(awk '/error trace for the error/ { found = 1; next } found && NF { sub(/^[ \t]+/, ""); print; exit }' "$log")
echo "$(basename "$verifier"): ${states:-no state count} ($seconds s)${error:+, error: $error}"

# a verifier that did not finish its search is never a pass
if [ -z "$states" ]; then
  echo "$(basename "$verifier"): no result, see $log" >&2
  exit 1
fi
if [ "$expect" = pass ] && [ $status -ne 0 ]; then
  echo "$(basename "$verifier"): expected to pass, see $log" >&2
  exit 1
fi
if [ "$expect" = fail ] && { [ $status -eq 0 ] || [ -z "$error" ]; }; then
  echo "$(basename "$verifier"): expected a counterexample, see $log" >&2
  exit 1
fi
exit 0
