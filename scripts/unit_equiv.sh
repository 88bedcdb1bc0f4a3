#!/usr/bin/env bash
# ============================================================================
# unit_equiv.sh  Equivalence of one RTL unit against a released version
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

# Usage: scripts/unit_equiv.sh MODULE REFERENCE [FILE]
# The unit of the working tree (or FILE) is proved equal to the same file at
# the git revision REFERENCE, at every output and every wire of equal name,
# by induction over the registers.
module="$1"
reference="$2"
file="${3:-rtl/$module.sv}"

work="$(mktemp -d /tmp/unit_equiv.XXXXXX)"
trap 'rm -rf "$work"' EXIT

git show "$reference:rtl/$module.sv" >"$work/reference.sv"

cat >"$work/equiv.ys" <<EOF
read_slang rtl/bsd_pkg.sv $work/reference.sv --top $module --no-implicit-memories
rename $module gold
read_slang rtl/bsd_pkg.sv $file --top $module --no-implicit-memories
rename $module gate
proc
opt -fast
equiv_make gold gate equiv
hierarchy -top equiv
flatten
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
EOF

if yosys -q -l "$work/equiv.log" "$work/equiv.ys" >/dev/null 2>&1; then
  grep -A2 "Found .* \$equiv cells in equiv" "$work/equiv.log"
  echo "unit_equiv: $module equals $reference: PASS"
else
  grep -A2 "Found .* \$equiv cells in equiv\|ERROR" "$work/equiv.log" | head -8
  echo "unit_equiv: $module against $reference: FAIL"
  exit 1
fi
