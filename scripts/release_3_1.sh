#!/usr/bin/env bash
# Release 3.1 rebuilt from this tree
#
# scripts/release_3_1.sh DEF SHA256 REFERENCE_LEF CANDIDATE_LEF
# DEF is the final DEF of a build at SMP_PERIOD=8.68, which must have release
# 3.1's SHA-256. The abstract of that build (REFERENCE_LEF) must have the
# outline, pins and obstructions of the candidate's.
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
if [[ $# -ne 4 ]]; then
  echo "release_3_1: ERROR, usage: $0 DEF SHA256 REFERENCE_LEF CANDIDATE_LEF"
  exit 2
fi
DEF=$1
EXPECTED=$2
for file in "$DEF" "$3" "$4"; do
  if [[ ! -s $file ]]; then
    echo "release_3_1: ERROR, $file is missing or empty"
    exit 2
  fi
done

# Compare the final DEF with release 3.1's
failed=0
SUM=$(sha256sum < "$DEF" | cut -c1-64)
if [[ $SUM == "$EXPECTED" ]]; then
  echo "release_3_1: final DEF $DEF has release 3.1's sha256 $SUM"
else
  echo "release_3_1: final DEF $DEF has sha256 $SUM, release 3.1's is $EXPECTED"
  failed=1
fi

# Compare the abstracts
python3 "$ROOT/scripts/compare_lef.py" "$3" "$4" | sed 's/^compare_lef: /release_3_1: abstract, /'
STATUS=${PIPESTATUS[0]}
if [[ $STATUS -eq 2 ]]; then
  echo "release_3_1: ERROR, the abstracts could not be compared"
  exit 2
elif [[ $STATUS -ne 0 ]]; then
  failed=1
fi

if [[ $failed -ne 0 ]]; then
  echo "release_3_1: FAIL, the build differs from release 3.1"
  exit 1
fi
echo "release_3_1: PASS, release 3.1's final DEF and the same abstract"
