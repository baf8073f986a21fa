#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

good_def=${1:-build/heuchera_dpd/final.def}
work=${2:-build/gds/cases}
mkdir -p $work

pdk=$PDK_ROOT/sky130A/libs.ref
sram=sky130_sram_2kbyte_1rw1r_32x512_8
tech_lef=$pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
cell_lef=$pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
sram_lef=build/heuchera_dpd/views/$sram.lef
cell_gds=$pdk/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
sram_gds=$pdk/sky130_sram_macros/gds/$sram.gds
map=$PDK_ROOT/sky130A/libs.tech/klayout/tech/sky130A.map
unexpected=0

expect_fail() {
  local name=$1
  shift
  $PYTHON_EXE flow/gds.py "$@" --out $work/$name.gds > $work/$name.log 2>&1
  local status=$?
  echo "$name: exit $status, $(grep '^gds:' $work/$name.log)"
  if [ $status -eq 0 ] || ! grep -q '^gds: FAIL' $work/$name.log || [ -e $work/$name.gds ]; then
    echo "$name: expected a FAIL and no output"
    unexpected=$((unexpected + 1))
  fi
}

if [ ! -f $good_def ]; then
  echo "gds_bad_inputs: no DEF $good_def"
  exit 1
fi

# MASTER WITHOUT GDS OR LEF
awk '/^COMPONENTS/ { inside = 1 }
     inside && !done && $3 ~ /^sky130_fd_sc_hd__/ { $3 = "sky130_fd_sc_hd__inv_3"; done = 1 }
     { print }' $good_def > $work/unknown_master.def
expect_fail unknown_master --def $work/unknown_master.def --lef $tech_lef --lef $cell_lef --lef $sram_lef \
  --gds $cell_gds --gds $sram_gds --map $map

# SRAM GDS LEFT OUT
expect_fail no_sram_gds --def $good_def --lef $tech_lef --lef $cell_lef --lef $sram_lef \
  --gds $cell_gds --map $map

# EMPTY SRAM LAYOUT
$PYTHON_EXE -c 'import sys, klayout.db as db; layout = db.Layout(); layout.create_cell(sys.argv[2]); layout.write(sys.argv[1])' \
  $work/empty_sram.gds $sram
expect_fail empty_sram_gds --def $good_def --lef $tech_lef --lef $cell_lef --lef $sram_lef \
  --gds $cell_gds --gds $work/empty_sram.gds --map $map

# BROKEN LEF PATH
expect_fail broken_lef_path --def $good_def --lef $work/missing/$(basename $tech_lef) --lef $cell_lef --lef $sram_lef \
  --gds $cell_gds --gds $sram_gds --map $map

# TECHNOLOGY LEF LEFT OUT
# The vias of the technology LEF would be dropped with only a warning.
expect_fail no_tech_lef --def $good_def --lef $cell_lef --lef $sram_lef \
  --gds $cell_gds --gds $sram_gds --map $map

# LAYER MAP WITHOUT VIA2
# The via2 cuts are dropped while streaming, so only the count after writing finds it.
grep -v '^via2 ' $map > $work/no_via2.map
expect_fail no_via2_map --def $good_def --lef $tech_lef --lef $cell_lef --lef $sram_lef \
  --gds $cell_gds --gds $sram_gds --map $work/no_via2.map

# TRUNCATED DEF
head -c $(($(stat -c %s $good_def) / 2)) $good_def > $work/truncated.def
expect_fail truncated_def --def $work/truncated.def --lef $tech_lef --lef $cell_lef --lef $sram_lef \
  --gds $cell_gds --gds $sram_gds --map $map

if [ $unexpected -ne 0 ]; then
  echo "gds_bad_inputs: $unexpected cases did not fail"
  exit 1
fi
echo "gds_bad_inputs: every case failed as expected"
