#!/bin/bash
# Own checks with their pending rows

# Run every named make target, even after a failure. A failing target stops
# the run only if the pending list has no own:NAME row for it.
pending=${PENDING:-signoff/pending}
failed=""
for check in "$@"; do
  echo "own checks: make $check"
  make --no-print-directory "$check" || failed="$failed $check"
done

status=0
for check in $failed; do
  if grep -q "^own:$check " "$pending"; then
    echo "own checks: $check failed, listed in $pending"
  else
    echo "own checks: $check failed and is not listed in $pending"
    status=1
  fi
done
if [ -z "$failed" ]; then
  echo "own checks: all passed ($*)"
fi
exit $status
