#!/bin/sh
# Equivalence of a level's netlist against its RTL

set -e
level=$1
netlist=$2
stages=$3
work=$4

# Run in the real folder with the inputs one folder below, since eqcheck
# refuses paths through a link and inputs in its working folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

echo "equivalence: reference of $level without its scan outputs"
boxes=""
for box in $BLACKBOXES; do
  boxes="$boxes --blackbox $box"
done
libs=""
for lib in $LIB_FILES; do
  libs="$libs --lib $lib"
done
gatesyn ref --top "$level" $libs $boxes --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 || {
  tail -20 "$work/ref.log"
  exit 1
}

# Let an x of the reference take any value where the RTL leaves one open
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case) " "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "equivalence: the reference leaves values open, so its x counts as any value"
fi

liberty=$(for lib in $LIB_FILES; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$liberty]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$CLOCKS]
reset: {$RESETS}
reset_cycles: 4
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: ${EQUIV_BUDGET:-2400}
report_json: 'report.json'
JOB

echo "equivalence: proving $netlist"
cd "$work"
set +e
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
set -e
tail -5 eqcheck.log
if [ $status -ne 0 ]; then
  echo "equivalence: FAIL (exit $status), see $work/eqcheck.log"
  exit 1
fi
echo "equivalence: PASS"
