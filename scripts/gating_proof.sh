#!/usr/bin/env bash
set -euo pipefail

reference=${1:-2dbc245}
out=${2:-build/gating-proof}
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${3:-$root/rtl}
proof=$root/scripts/gating_proof
limit=${GATING_PROOF_TIMEOUT:-600}
modules=(eq_coef_store eq_lane_ctrl eq_ffe eq_dfe_slicer)

prove() {
  local module=$1
  local work=$out/$module

  rm -rf "$work"
  mkdir -p "$work"
  [[ -f $rtl/$module.sv && -f $rtl/eq_clock_gate.sv ]] || return 1

  # old module under a second name
  git -C "$root" show "$reference:rtl/$module.sv" \
    | sed "s/^module $module\b/module ${module}_old/" > "$work/old.sv" || return 1
  grep -q "^module ${module}_old\b" "$work/old.sv" || return 1
  printf 'bind %s reset_start u_reset_start (.*);\n' "$module" "${module}_old" > "$work/bind.sv"

  # Outside the store every compared register is also cut, so both sides compute the next state
  # from one present state and the two copies of each multiplier merge. The store keeps its reset
  # registers whole, since read_word matches only with two cycles of history.
  local cut=-cut
  if [[ $module == eq_coef_store ]]; then
    cut=
  fi
  sed -e "s|@module@|$module|g" -e "s|@rtl@|$rtl|g" -e "s|@proof@|$proof|g" -e "s|@cut@|$cut|g" \
    "$proof/miter.ys" > "$work/miter.ys"
  cp "$proof/miter.sby" "$work/miter.sby"

  (cd "$work" && timeout -k 10 "$limit" yosys -q -l yosys.log miter.ys) > /dev/null 2>&1 || return 1
  (cd "$work" && timeout -k 10 "$limit" sby -f miter.sby) > "$work/sby.log" 2>&1 || return 1
  grep -q 'DONE (PASS, rc=0)' "$work/sby.log"
}

missing=0
for tool in git yosys sby yosys-abc yices-smt2 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "gating proof: $tool not found" >&2
    missing=1
  fi
done

mkdir -p "$out"
out=$(cd "$out" && pwd)
rtl=$(cd "$rtl" && pwd)

failed=0
for module in "${modules[@]}"; do
  if [[ $missing == 0 ]] && prove "$module"; then
    echo "PROOF PASS $module"
  else
    echo "PROOF FAIL $module"
    failed=1
  fi
done

exit $failed
