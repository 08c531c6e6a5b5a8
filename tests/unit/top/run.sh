#!/usr/bin/env bash
# Unit tests of the top's own units
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
failed=()

for test in engine frame_timer config_decoder spine; do
  echo "==== $test"
  if ! "$here/run_$test.sh"; then
    failed+=("$test")
  fi
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "FAILED: ${failed[*]}"
  exit 1
fi
echo "all top unit tests passed"
