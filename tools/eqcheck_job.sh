#!/usr/bin/env bash
# =========================================================================
#  eqcheck_job.sh                    equivalence job of a netlist
# =========================================================================
#
# Usage: tools/eqcheck_job.sh NETLIST SYNTH_DIR WORK_DIR [PLATFORM]
# Run from the repository root. SYNTH_DIR holds the hints and the run
# record of the synthesis. Writes WORK_DIR/job.yaml and its inputs under
# WORK_DIR/in; eqcheck then runs in WORK_DIR.

set -euo pipefail

netlist=$1
hints=$2/hints
record=$2/run.json
platform=${4:-build/platform/asap7}
budget_s=${EQ_BUDGET_S:-3600}
threads=${EQ_THREADS:-4}

# eqcheck refuses a path through a link, and build/ is one
mkdir -p "$3"
work=$(realpath "$3")
inputs=$work/in
rm -rf "$inputs" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$inputs"

# -------------------------------------------------------------------------
#  Libraries
# -------------------------------------------------------------------------

lib_dir=$(realpath "$platform/lib/NLDM")
libs=()
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
  done
done
libs+=("$lib_dir/fakeram7_256x32.lib" "$lib_dir/fakeram_256x64.lib")

# Copies one folder below the job, unpacked
mkdir -p "$inputs/lib"
lib_list=()
for lib in "${libs[@]}"; do
  name=$(basename "$lib" .gz)
  if [[ $lib == *.gz ]]; then
    gzip -dc "$lib" > "$inputs/lib/$name"
  else
    cp "$lib" "$inputs/lib/$name"
  fi
  lib_list+=("'in/lib/$name'")
done

# -------------------------------------------------------------------------
#  Reference and netlist
# -------------------------------------------------------------------------

# The reference is the RTL that the synthesis read, as its run record
# lists it (a base's sources in place of their rtl/ files), package first,
# each file unchanged since
mapfile -t sources < <(python3 - "$record" <<'EOF'
import hashlib
import json
import sys

record = json.load(open(sys.argv[1]))
if record.get("exit_code") != 0:
    sys.exit(f"eqcheck_job: the synthesis of {sys.argv[1]} did not end in a pass")
synthesized = {one["path"]: one["sha256"] for one in record["inputs"] if one["role"] == "rtl"}
if not synthesized:
    sys.exit(f"eqcheck_job: no RTL in {sys.argv[1]}")
changed = sorted(path for path, digest in synthesized.items()
                 if hashlib.sha256(open(path, "rb").read()).hexdigest() != digest)
if changed:
    sys.exit("eqcheck_job: the RTL changed since synthesis: " + " ".join(changed))
for path in sorted(synthesized, key=lambda path: (not path.endswith("trk_pkg.sv"), path)):
    print(path)
EOF
)
(( ${#sources[@]} > 0 )) || { echo "eqcheck_job: no RTL sources from $record" >&2; exit 1; }

lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

gatesyn ref --top trs_tracker "${lib_args[@]}" --remove-port scan_out \
  --findings "$inputs/ref.findings" -o "$inputs/ref.v" "${sources[@]}"

# Scan outputs leave the netlist's ports but keep their drivers as wires.
python3 - "$netlist" "$inputs/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
start = re.search(r"\bmodule\s+trs_tracker\b", text)
if not start:
    sys.exit("eqcheck_job: no module trs_tracker in " + sys.argv[1])
head_end = text.index(");", start.end())
head = text[start.end():head_end]
new_head, count = re.subn(r",\s*\\?scan_out\b\s*|\\?scan_out\b\s*,\s*", "", head, count=1)
declared = re.compile(r"^(\s*)output(\s+\[15:0\])?\s+\\?scan_out\s*;", re.M)
body, declarations = declared.subn(r"\1wire\2 scan_out;", text[head_end:], count=1)
if count != 1 or declarations != 1:
    sys.exit("eqcheck_job: scan_out not found in the port list and declarations")
open(sys.argv[2], "w").write(text[:start.end()] + new_head + body)
EOF

cp -r "$hints" "$inputs/hints"

# -------------------------------------------------------------------------
#  Job
# -------------------------------------------------------------------------

# The netlist must agree whatever an x of the RTL holds. Where such an x
# shows at an output this fails, and EQ_GOLDEN_X=dont_care lets it pass.
golden_x=${EQ_GOLDEN_X:-free}
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$inputs/ref.findings"; then
  echo "eqcheck_job: the reference holds these, and golden_x is $golden_x:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$inputs/ref.findings"
fi

# Keys that the hints ask for
extra=$(sed -n 's/^# the job needs //p' "$inputs/hints/hints.lec")

lib_yaml=$(IFS=,; echo "${lib_list[*]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'trs_tracker'
verilog_design2_top: 'trs_tracker'
liberty_files: [${lib_yaml}]
mode: replace
golden_x: ${golden_x}
coarse_cells: true
clock: ['core_clk', 'fab_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/hints']
budget_wall_s: ${budget_s}
threads: ${threads}
report_json: 'report.json'
log_file: 'eqcheck.log'
${extra}
EOF

echo "eqcheck_job: $work/job.yaml written for $netlist"
