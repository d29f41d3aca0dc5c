#!/bin/bash
# Netlist against RTL equivalence

set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: tools/eqcheck.sh NETLIST STAGES WORK [RTL_LIST]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
top=bistort_dqe
threads=4
budget=1800

# Resolve every path
# The checker refuses a path through a symbolic link, and build/ is one.
netlist=$(realpath -e "$1")
stages=$(realpath -e "$2")
work=$(realpath -m "$3")
rtl_list=$(realpath -e "${4:-$root/rtl/files.f}")
echo "netlist   $netlist"
echo "stages    $stages"
echo "RTL       $rtl_list"
echo "work      $work"

rm -rf "$work/in"
mkdir -p "$work/in"
cd "$root"

# Collect the synthesis libraries
libraries=$(tclsh <<'EOF'
source flow/settings.tcl
source flow/libraries.tcl
puts [join [concat $cell_libs $macro_libs]]
EOF
)

# Write the reference without scan_out
sources=()
list_dir=$(dirname "$rtl_list")
for word in $(sed -e 's@//.*@@' -e 's@#.*@@' "$rtl_list"); do
  if [ -f "$word" ]; then
    sources+=("$word")
  else
    sources+=("$list_dir/$word")
  fi
done
lib_options=()
for library in $libraries; do
  lib_options+=(--lib "$library")
done
echo "writing the reference from ${#sources[@]} files"
gatesyn ref --top "$top" "${lib_options[@]}" --remove-port scan_out --threads "$threads" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "EQCHECK FAIL: no reference"; exit 1; }
if grep -q '^stop' "$work/in/ref.findings"; then
  grep '^stop' "$work/in/ref.findings"
  echo "EQCHECK FAIL: no reference"
  exit 1
fi

# List the values the RTL leaves open
# The job holds the netlist to every value an x of the reference can take
# (golden_x: free), which passes today. If an open value fails it, read these
# findings before the job is relaxed to dont_care.
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  echo "open values in the reference:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | awk '{print $1}' | sort | uniq -c
fi

# Copy the netlist without scan_out
python3 - "$netlist" "$work/in/netlist.v" "$top" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
module = re.search(r"\bmodule\s+" + top + r"\s*\(", text)
if not module:
    sys.exit(f"no module {top} in {source}")
header_end = text.index(";", module.start())
header = re.sub(r",\s*scan_out\b", "", text[module.start():header_end])
body, count = re.subn(r"^(\s*)output(\s*\[15:0\]\s*scan_out\s*;)", r"\1wire\2",
                      text[header_end:], count=1, flags=re.M)
if count != 1 or "scan_out" in header:
    sys.exit(f"no output scan_out in {source}")
open(target, "w").write(text[:module.start()] + header + body)
EOF

# Write the job
library_list=$(printf "'%s', " $libraries)
sed -e "s|@TOP@|$top|g" -e "s|@LIBRARIES@|${library_list%, }|" \
  -e "s|@HINTS@|$stages|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
  "$root/tools/eqcheck_job.yaml" > "$work/job.yaml"

# Prove
# Only exit 0 is a pass. Exit 2 is no answer and can hide a real difference.
cd "$work"
echo "proving with $threads threads, at most $budget s"
start=$(date +%s)
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
grep -h "Verdict" run.log || tail -20 run.log
if [ "$status" -eq 0 ]; then
  echo "EQCHECK PASS in $seconds s"
else
  echo "EQCHECK FAIL (exit $status) in $seconds s, see $work/run.log"
  exit 1
fi
