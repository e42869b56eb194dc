#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_exit.sh
# Icarus check that a scan exit writes no macro
# ----------------------------------------------------------------------

set -u

rtl_dir=rtl
build=build/scripts/scan_exit
while getopts "r:b:" option; do
  case "$option" in
    r) rtl_dir="$OPTARG" ;;
    b) build="$OPTARG" ;;
    *) echo "usage: $0 [-r rtl_dir] [-b build_dir]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "FAIL  $*"
  exit 1
}

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# Icarus 12 elaborates the design but never finishes its first run
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ "${version:-0}" -ge 13 ] || fail "Icarus 13 or later is needed, $(command -v iverilog) is version ${version:-unknown}"

sources=("$rtl_dir"/*.sv sim/*.sv)
for source in "${sources[@]}" tb/scan_exit_tb.sv; do
  [ -f "$source" ] || fail "missing source $source"
done
if ! grep -qs "module ICGx1_ASAP7_75t_R" "${sources[@]}"; then
  [ -f tb/icg_model.sv ] || fail "missing source tb/icg_model.sv"
  sources+=(tb/icg_model.sv)
fi

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

mkdir -p "$build"

# Icarus notes each always_comb that it makes sensitive to a whole vector
# with a "sorry" line. These change no result and are kept in the log.
if ! iverilog -g2012 -o "$build/scan_exit.vvp" -s scan_exit_tb \
     "${sources[@]}" tb/scan_exit_tb.sv > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  fail "Icarus build, see $build/build.log"
fi
if grep -v "sorry: constant selects in always_\* processes" "$build/build.log" | grep -qi "error\|sorry"; then
  grep -v "sorry: constant selects in always_\* processes" "$build/build.log" | head -n 20
  fail "Icarus reported a problem, see $build/build.log"
fi

# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

log="$build/scan_exit.log"
timeout 600 vvp -n "$build/scan_exit.vvp" > "$log" 2>&1
code=$?
summary=$(grep -m 1 "^checked " "$log")
grep "^CHANGED \|^ERROR" "$log" | sed 's/^/      /'
if [ $code -eq 0 ] && grep -qx "SCAN-EXIT PASS" "$log"; then
  echo "PASS  scan exit $summary"
else
  echo "FAIL  scan exit ${summary:-exit $code, see $log}"
  exit 1
fi
