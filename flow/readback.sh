#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

export BUILD_DIR=${BUILD_DIR:-build/heuchera_dpd}
export LANES=${LANES:-2}
handoff=${HANDOFF_DIR:-$BUILD_DIR/handoff}
views=${READBACK_VIEWS:-lef gds lib_ss lib_tt lib_ff netlist netlist_pwr sdc_func sdc_scan_shift spef_ss spef_tt spef_ff}
threads=${READBACK_THREADS:-4}
logs=$handoff/readback
summary=$handoff/readback.txt
failures=$handoff/readback_failed.txt
mkdir -p $logs
rm -f $summary $summary.part $failures
failed=0

# One line a view: its file, the verdict and what the reading tool found. A check passes only on
# exit 0 with a PASS line of its own.
check() {
  local view=$1
  shift
  local log=$logs/$view.log
  "$@" > $log 2>&1
  local status=$?
  local result=$(grep '^readback: ' $log | tail -1)
  result=${result#readback: }
  if [ $status -ne 0 ] || [ "${result%% *}" != PASS ]; then
    [ -n "$result" ] || result="FAIL exit $status, $(tail -1 $log)"
    [ "${result%% *}" = FAIL ] || result="FAIL exit $status, $result"
    failed=$((failed + 1))
  fi
  printf '%-28s %s\n' $view "$result" | tee -a $summary.part
}

openroad_check="openroad -threads $threads -no_init -exit flow/readback_lef.tcl"
sta_check="sta -threads $threads -no_init -exit flow/readback_sta.tcl"

# GDS BESIDE THE ABSTRACT
# One top cell, its outline the abstract's SIZE, and its met5 exactly the supply pins of the abstract
gds_check() {
  GDS=$handoff/heuchera_dpd.gds LEF=$handoff/heuchera_dpd.lef ${PYTHON_EXE:-python3} - <<'EOF'
import os, re, sys
import klayout.db as db

def fail(text):
    print(f"readback: FAIL {text}")
    sys.exit(1)

gds, lef = os.environ["GDS"], os.environ["LEF"]
for path in (gds, lef):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing {path}")
text = open(lef).read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
if not size:
    fail(f"no SIZE in {lef}")
width, height = float(size.group(1)), float(size.group(2))

layout = db.Layout()
layout.read(gds)
tops = layout.top_cells()
if [cell.name for cell in tops] != ["heuchera_dpd"]:
    fail(f"top cells {[cell.name for cell in tops][:5]}")
top = tops[0]
outline = layout.find_layer(235, 4)
boxes = [shape.dbox for shape in top.shapes(outline).each()] if outline is not None else []
if boxes != [db.DBox(0, 0, width, height)]:
    fail(f"outline {boxes}, LEF SIZE {width} BY {height}")
extent = top.dbbox()
if not db.DBox(0, 0, width, height).contains(extent.p1) or not db.DBox(0, 0, width, height).contains(extent.p2):
    fail(f"layout spans {extent}, beyond the LEF SIZE")

pins = db.Region()
for net in ("VDD", "VSS"):
    block = re.search(rf"^\s*PIN {net}\n(.*?)^\s*END {net}\n", text, re.M | re.S)
    if not block:
        fail(f"no pin {net} in {lef}")
    layer = None
    for line in block.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "met5":
            pins.insert(db.DBox(*map(float, words[1:5])).to_itype(layout.dbu))
met5 = db.Region()
for number, datatype in ((72, 20), (72, 16)):
    index = layout.find_layer(number, datatype)
    if index is not None:
        met5.insert(top.begin_shapes_rec(index))
outside = met5 - pins
uncovered = pins - met5
if not outside.is_empty() or not uncovered.is_empty():
    fail(f"met5 outside the supply pins {outside.area() * layout.dbu ** 2:.1f} um2, "
         f"supply pins without met5 {uncovered.area() * layout.dbu ** 2:.1f} um2")
print(f"readback: PASS klayout: top cell heuchera_dpd, outline {width:g} x {height:g} um as the LEF SIZE, "
      f"met5 exactly the {len(list(pins.each()))} VDD and VSS pin shapes of the LEF")
EOF
}

for view in $views; do
  case $view in
    lef)
      check heuchera_dpd.lef env LEF=$handoff/heuchera_dpd.lef $openroad_check ;;
    gds)
      check heuchera_dpd.gds gds_check ;;
    lib_*)
      corner=${view#lib_}
      check heuchera_dpd_$corner.lib env READBACK=liberty CORNER=$corner LIBERTY=$handoff/heuchera_dpd_$corner.lib \
        NETLIST=$handoff/heuchera_dpd.v $sta_check ;;
    netlist)
      check heuchera_dpd.v env READBACK=netlist NETLIST=$handoff/heuchera_dpd.v $sta_check ;;
    netlist_pwr)
      check heuchera_dpd_pwr.v env READBACK=netlist NETLIST=$handoff/heuchera_dpd_pwr.v $sta_check ;;
    sdc_*)
      mode=${view#sdc_}
      check heuchera_dpd_$mode.sdc env READBACK=constraints SDC=$handoff/heuchera_dpd_$mode.sdc \
        NETLIST=$handoff/heuchera_dpd.v $sta_check ;;
    spef_*)
      corner=${view#spef_}
      check heuchera_dpd_$corner.spef env READBACK=parasitics CORNER=$corner SPEF=$handoff/heuchera_dpd_$corner.spef \
        SDC=$handoff/heuchera_dpd_func.sdc NETLIST=$handoff/heuchera_dpd.v $sta_check ;;
    *)
      echo "readback: unknown view $view"
      failed=$((failed + 1)) ;;
  esac
done

# The summary takes its own name only when every view passed, so that make retries a failed read-back
if [ $failed -eq 0 ]; then
  mv $summary.part $summary
  echo "readback: every view passed, $summary"
else
  mv $summary.part $failures
  echo "readback: $failed of $(echo $views | wc -w) views failed, $failures"
  exit 1
fi
