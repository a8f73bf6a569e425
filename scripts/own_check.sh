#!/usr/bin/env bash
# Run one of the project's own checks, honouring signoff/pending

# A failing check passes the build only while signoff/pending lists its key.
set -u
key="$1"
shift
echo "$key: running $*"
if "$@"; then
  if grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    echo "$key: PASS, but signoff/pending still lists it; remove the row"
    exit 1
  fi
  echo "$key: PASS"
  exit 0
fi
if grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
  echo "$key: FAIL, listed in signoff/pending:"
  grep "^$key[[:space:]]" signoff/pending
  exit 0
fi
echo "$key: FAIL"
exit 1
