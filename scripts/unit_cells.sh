#!/bin/bash
# Cells of each unit of the top, from a synthesis that keeps the hierarchy
#
#   scripts/unit_cells.sh OUTPUT_FOLDER PARTITION_LIBERTY

set -eo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?output folder}
phase_lib=${2:?partition Liberty view}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out"
[ -f "$phase_lib" ] || { echo "FAIL unit_cells: no partition view $phase_lib"; exit 1; }
command -v yosys > /dev/null || { echo "FAIL unit_cells: yosys not found"; exit 1; }

# The top's own RTL, with the partition known only by its view
sources=()
for file in "$root"/rtl/*.sv; do
  case $(basename "$file") in
    dpd_phase*.sv | dpd_table_ram.sv) ;;
    *) sources+=("$file") ;;
  esac
done

libs=()
for kind in AO INVBUF OA SIMPLE; do
  libs+=("$platform/asap7sc7p5t_${kind}_RVT_SS_nldm_2"*.lib.gz)
done
seq_lib=$(ls "$platform"/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib)

{
  for lib in "${libs[@]}" "$seq_lib" "$platform/fakeram_256x64.lib" "$platform/fakeram_256x128.lib" "$phase_lib"; do
    echo "read_liberty -lib $lib"
  done
  echo "read_slang --keep-hierarchy --top trona_dpd ${sources[*]}"
  echo "hierarchy -check -top trona_dpd"
  echo "synth -top trona_dpd"
  echo "dfflibmap -liberty $seq_lib"
  echo "abc $(printf -- '-liberty %s ' "${libs[@]}" "$seq_lib")"
  echo "opt_clean"
  echo "stat"
} > "$out/unit_cells.ys"

if ! timeout 1800 yosys -q -l "$out/unit_cells.log" -s "$out/unit_cells.ys" > /dev/null 2>&1; then
  echo "FAIL unit_cells: yosys stopped, see $out/unit_cells.log"
  exit 1
fi

# Cells of each module, and of each instance of the top
python3 - "$out/unit_cells.log" "$root/rtl/trona_dpd.sv" <<'PYTHON'
import re
import sys

# Each module's own cells and submodules, from the last statistics in the log
log = open(sys.argv[1]).read()
log = log[log.rindex("Printing statistics"):]
own = {}
submodules = {}
for match in re.finditer(r"^=== (\S+) ===\n(.*?)(?=^=== |\Z)", log, re.S | re.M):
    module, body = match.groups()
    found = re.search(r"^\s+(\d+) cells$", body, re.M)
    if not found:
        sys.exit(f"FAIL unit_cells: no cell count for module {module}")
    own[module] = int(found.group(1))
    listed = body.split(" submodules", 1)[1] if " submodules" in body else ""
    submodules[module] = re.findall(r"^\s+\d+\s+(\S+)$", listed, re.M)

def total(module):
    return own[module] + sum(total(sub) for sub in submodules[module] if sub in own)

if "trona_dpd" not in own:
    sys.exit("FAIL unit_cells: no statistics for trona_dpd in the log")
rtl = open(sys.argv[2]).read()
instances = re.findall(r"^\s*(\w+)(?:\s*#\s*\([^;]*?\))?\s+(u_\w+)\s*\(", rtl, re.M)
print(f"{'instance':<22} {'module':<26} {'cells':>7}")
for module, instance in instances:
    if module == "dpd_phase":
        continue
    key = f"{module}$trona_dpd.{instance}"
    if key not in own:
        sys.exit(f"FAIL unit_cells: no statistics for {instance} ({module})")
    print(f"{instance:<22} {module:<26} {total(key):>7}")
print(f"{'(top level)':<22} {'trona_dpd':<26} {own['trona_dpd']:>7}")
print(f"{'total':<22} {'':<26} {total('trona_dpd'):>7}")
PYTHON
