#!/bin/sh
# Elaborates dpd_phase with each TAPS from 1 to 4 in Verilator, Icarus and Yosys read_slang.
# Only 2 and 3 may elaborate, and 1 and 4 must stop on the partition's own range check.
# Usage: tests/taps_range.sh [RTL_DIR]   (run from anywhere, default RTL_DIR is rtl)

set -u
cd "$(dirname "$0")/.." || exit 1

rtl=${1:-rtl}
work=build/taps_range
message="TAPS must be 2 or 3"
failures=0

# Tools and kit views
for tool in verilator iverilog yosys; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool is not installed"
    exit 1
  fi
done

if [ -z "${FLOW_HOME:-}" ]; then
  echo "FAIL: FLOW_HOME is not set"
  exit 1
fi

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
models="tb/models/fakeregfile_64x64.sv $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
liberty="$libs/fakeregfile_64x64.lib $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $libs/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"

for file in $rtl/dpd_pkg.sv $rtl/dpd_phase.sv $models $liberty; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done

sources="$rtl/dpd_phase.sv $(ls $rtl/dpd_phase_*.sv | tr "\n" " ")$rtl/dpd_table_ram.sv $rtl/dpd_clock_gate.sv"

rm -rf "$work"
mkdir -p "$work"

# Judge one run: exit status and whether the range check spoke
judge() {
  taps=$1
  tool=$2
  status=$3
  log=$4
  if grep -q "$message" "$log"; then
    stopped=yes
  else
    stopped=no
  fi
  case $taps in
    2|3)
      if [ "$status" -eq 0 ] && [ "$stopped" = no ]; then
        echo "ok: TAPS = $taps elaborates in $tool"
      else
        echo "FAIL: TAPS = $taps does not elaborate in $tool (status $status, see $log)"
        failures=$((failures + 1))
      fi
      ;;
    *)
      if [ "$status" -ne 0 ] && [ "$stopped" = yes ]; then
        echo "ok: TAPS = $taps is refused by $tool"
      else
        echo "FAIL: TAPS = $taps is not refused by the range check in $tool (status $status, see $log)"
        failures=$((failures + 1))
      fi
      ;;
  esac
}

for taps in 1 2 3 4; do
  dir=$work/taps$taps
  mkdir -p "$dir"
  sed "s/localparam int TAPS = [0-9]*;/localparam int TAPS = $taps;/" "$rtl/dpd_pkg.sv" > "$dir/dpd_pkg.sv"
  if ! grep -q "localparam int TAPS = $taps;" "$dir/dpd_pkg.sv"; then
    echo "FAIL: could not set TAPS in the package copy"
    exit 1
  fi

  # Verilator reports the range check as a warning, so it alone is made fatal
  verilator --lint-only -Wno-fatal -Werror-USERERROR --top-module dpd_phase \
    "$dir/dpd_pkg.sv" $sources $models > "$dir/verilator.log" 2>&1
  judge "$taps" verilator $? "$dir/verilator.log"

  iverilog -g2012 -o "$dir/icarus.vvp" -s dpd_phase "$dir/dpd_pkg.sv" $sources $models \
    > "$dir/icarus.log" 2>&1
  judge "$taps" icarus $? "$dir/icarus.log"

  script=$dir/elaborate.ys
  : > "$script"
  for lib in $liberty; do
    echo "read_liberty -lib $lib" >> "$script"
  done
  echo "read_slang $dir/dpd_pkg.sv $sources" >> "$script"
  echo "hierarchy -check -top dpd_phase" >> "$script"
  yosys -s "$script" > "$dir/yosys.log" 2>&1
  judge "$taps" yosys $? "$dir/yosys.log"
done

if [ "$failures" -ne 0 ]; then
  echo "TAPS RANGE FAIL: $failures of 12 runs wrong"
  exit 1
fi
echo "TAPS RANGE PASS"
