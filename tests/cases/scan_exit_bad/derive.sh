#!/usr/bin/env bash
# ----------------------------------------------------------------------
# derive.sh
# RTL copy whose macro wrappers ignore the pixel reset
# ----------------------------------------------------------------------

set -eu

output="${1:-build/scripts/scan_exit_bad/rtl}"
rm -rf "$output"
mkdir -p "$output"
cp rtl/*.sv "$output/"

# Each wrapper's chip enable then follows scan_en alone
wrappers=(pdc_sram_128x64.sv pdc_sram_256x64.sv pdc_sram_256x256.sv)
for wrapper in "${wrappers[@]}"; do
  sed -i 's/^  assign chip_enable = enable & ~scan_en & ~reset;$/  assign chip_enable = enable \& ~scan_en;/' "$output/$wrapper"
  changed=$(diff "rtl/$wrapper" "$output/$wrapper" | grep -c '^<' || true)
  if [ "$changed" -ne 1 ]; then
    echo "FAIL  derive.sh changed $changed lines of $wrapper, 1 expected" >&2
    exit 1
  fi
done
echo "$output"
