#!/bin/bash
# Document build

set -u
out_dir=${OUT_DIR:?OUT_DIR is not set}
docutils=${DOCUTILS:-python3 -m docutils}

# Check the inputs
if [ $# -eq 0 ]; then
  echo "docs: no documents given"
  exit 2
fi
if ! $docutils --version > /dev/null 2>&1; then
  echo "docs: cannot run $docutils"
  exit 2
fi
mkdir -p "$out_dir"

# Build each document, counting every warning as an error
failed=0
for document in "$@"; do
  name=$(basename "$document" .rst)
  if messages=$($docutils --report=warning --exit-status=warning "$document" "$out_dir/$name.html" 2>&1); then
    echo "docs: built $document"
  else
    echo "docs: $document has warnings or errors"
    echo "$messages" | sed 's/^/docs:   /'
    rm -f "$out_dir/$name.html"
    failed=$((failed + 1))
  fi
done

if [ $failed -eq 0 ]; then
  echo "docs: PASS, $# documents in $out_dir"
else
  echo "docs: FAIL, $failed of $# documents"
  exit 1
fi
