#!/bin/sh
# usage: check_spec_frozen.sh [--spec DIR]
set -eu

cd "$(dirname "$0")/.."

spec=rtl_spec
while [ $# -gt 0 ]; do
  case $1 in
    --spec) spec=$2; shift 2 ;;
    *) echo "check_spec_frozen.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done

manifest=$spec/MANIFEST.sha256
if [ ! -f "$manifest" ]; then
  echo "check_spec_frozen.sh: FAIL, $manifest is missing" >&2
  exit 1
fi

listed=$(mktemp)
present=$(mktemp)
failed=$(mktemp)
trap 'rm -f "$listed" "$present" "$failed"' EXIT

# comment lines are dropped before sha256sum sees the manifest, because older coreutils warn on them
grep -v '^#' "$manifest" | sed 's/^[0-9a-f]\{64\}  //' | LC_ALL=C sort >"$listed"
(cd "$spec" && find . -type f ! -name MANIFEST.sha256 | sed 's|^\./||' | LC_ALL=C sort) >"$present"

status=0

if [ ! -s "$listed" ]; then
  echo "check_spec_frozen.sh: FAIL, $manifest lists no files" >&2
  status=1
fi

added=$(LC_ALL=C comm -13 "$listed" "$present")
removed=$(LC_ALL=C comm -23 "$listed" "$present")
for name in $added; do
  echo "check_spec_frozen.sh: FAIL, $spec/$name is not in the manifest" >&2
  status=1
done
for name in $removed; do
  echo "check_spec_frozen.sh: FAIL, $spec/$name is in the manifest but missing" >&2
  status=1
done

if ! grep -v '^#' "$manifest" | (cd "$spec" && sha256sum --check --strict --quiet - 2>/dev/null) >"$failed"; then
  sed "s|^|check_spec_frozen.sh: FAIL, $spec/|" "$failed" >&2
  status=1
fi

if [ $status -eq 0 ]; then
  echo "check_spec_frozen.sh: $(wc -l <"$present") files in $spec match the manifest"
fi
exit $status
