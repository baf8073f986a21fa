#!/usr/bin/env bash
set -eEuo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "idle power: FAIL $*"
  exit 1
}
trap 'echo "idle power: FAIL at line $LINENO of $0"' ERR

build=${BUILD_DIR:-build/heuchera_dpd}
out=${POWER_DIR:-build/idle_power}
netlist=${POWER_NETLIST:-$build/final.v}
odb=${POWER_DB:-$build/final.odb}
jobs=${POWER_JOBS:-3}
seed=${POWER_SEED:-1}
limit_pct=15
annotated_pct=90
mkdir -p $out/logs

# INPUTS
# The targets hold at ss, 1.60 V, 100 C, so both runs take that corner and the max extraction.
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export POWER_LIBERTY=$liberty
export POWER_RCX_RULES=$PDK_ROOT/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
sram=sky130_sram_2kbyte_1rw1r_32x512_8
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$sram.v
export POWER_SRAM_LIB=$build/views/$sram.lib
export POWER_DB=$odb
for file in $netlist $odb $liberty $POWER_RCX_RULES $sram_model $POWER_SRAM_LIB; do
  [ -f $file ] || fail "missing $file"
done
for tool in yosys verilator openroad jq; do
  command -v $tool > /dev/null || fail "missing $tool"
done

# POWER_SPEF names a SPEF to read, or "placement" for estimates on a placed database.
# Without it the database is extracted.
spef=${POWER_SPEF:-}
if [ -n "$spef" ] && [ "$spef" != placement ]; then
  [ -f "$spef" ] || fail "missing SPEF $spef"
fi

# POWER_IDLE_VCD and POWER_WORKLOAD_VCD give activity files, already cut to their windows,
# in place of the netlist runs.
declare -A vcd
vcd[idle]=${POWER_IDLE_VCD:-}
vcd[workload]=${POWER_WORKLOAD_VCD:-}
if [ -n "${vcd[idle]}${vcd[workload]}" ]; then
  for run in idle workload; do
    [ -f "${vcd[$run]}" ] || fail "missing $run activity file '${vcd[$run]}'"
  done
fi

figure() {
  awk -v name=$2 '$1 == "FIGURE" && $2 == name { print $3; found = 1 } END { exit !found }' $1
}

netlist_activity() {
  # CELL MODELS
  # Yosys cannot model clock gates and latches from the Liberty, so tb/power_cells.sv has them.
  yosys -q -l $out/logs/cells.log -p "read_liberty -ignore_miss_func $liberty;
    delete sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*; write_verilog -noattr $out/cells.v" \
    || fail "cell models, see $out/logs/cells.log"

  # NETLIST
  # Taps, fill and decaps have no signal pins, and taps and fill have no Liberty view, so every
  # cell without connections is left out. Any other cell must have a model.
  sed -E -e '0,/^module heuchera_dpd \(/s//module heuchera_dpd_netlist (/' -e '/^ *sky130_\w+ +\S+ +\(\);$/d' \
    $netlist > $out/netlist.v
  grep -q '^module heuchera_dpd_netlist (' $out/netlist.v || fail "no module heuchera_dpd in $netlist"
  grep -ohE '^module \w+' $out/cells.v tb/power_cells.sv $sram_model | awk '{ print $2 }' | sort -u > $out/modelled.txt
  while read -r master; do
    grep -qx $master $out/modelled.txt || fail "no simulation model for $master"
  done < <(awk '$1 ~ /^sky130_/ { print $1 }' $out/netlist.v | sort -u)

  # PORT WRAPPER
  # A wrapper with the RTL's bus ports takes the top module's name, so the testbench instantiates
  # it unchanged, whether the netlist has bus ports or a port for each bus bit.
  awk '
  /^module / { if (seen) exit; seen = 1; next }
  /^ *(input|output|inout) +\[/ {
    name = $3
    sub(/;$/, "", name)
    split(substr($2, 2, length($2) - 2), bounds, ":")
    order[++ports] = name
    direction[name] = $1
    width[name] = bounds[1] + 1
    links[++count] = sprintf(".%s(%s)", name, name)
    next
  }
  /^ *(input|output|inout) / {
    name = $2
    sub(/;$/, "", name)
    sub(/^\\/, "", name)
    if (match(name, /\[[0-9]+\]$/)) {
      base = substr(name, 1, RSTART - 1)
      bit = substr(name, RSTART + 1, RLENGTH - 2) + 0
      link = sprintf(".\\%s[%d] (%s[%d])", base, bit, base, bit)
    } else {
      base = name
      bit = -1
      link = sprintf(".%s(%s)", name, name)
    }
    if (!(base in width)) {
      order[++ports] = base
      direction[base] = $1
      width[base] = 0
    }
    if (bit + 1 > width[base]) width[base] = bit + 1
    links[++count] = link
  }
  END {
    print "`timescale 1ns/1ps"
    print "module heuchera_dpd ("
    for (i = 1; i <= ports; i++) {
      base = order[i]
      range = width[base] ? sprintf("[%d:0] ", width[base] - 1) : ""
      printf "  %s wire %s%s%s\n", direction[base], range, base, i < ports ? "," : ""
    }
    print ");"
    print "  heuchera_dpd_netlist netlist ("
    for (i = 1; i <= count; i++) printf "    %s%s\n", links[i], i < count ? "," : ""
    print "  );"
    print "endmodule"
  }' $netlist > $out/wrapper.sv

  # SIMULATOR
  # Most cells have names with a leading underscore, which the dump skips unless told.
  # The depth of 4 stops the dump at the cell pins.
  local bench start
  bench=$(jq -r '.bench.files[]' ${DESIGN_JSON:-design.json})
  start=$SECONDS
  verilator --binary -j $jobs --timescale 1ns/1ps --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    --trace-vcd --trace-underscore --trace-depth 4 --top-module heuchera_dpd_tb -o bench --Mdir $out/obj \
    tb/power_cells.sv $out/cells.v $sram_model $out/netlist.v $out/wrapper.sv tb/power_dump.sv $bench \
    > $out/logs/verilate.log 2>&1 || fail "netlist bench build, see $out/logs/verilate.log"
  echo "idle power: netlist bench built in $((SECONDS - start)) s"

  # NETLIST RUNS
  # The first run of each test prints the first and last time of its steady window. The second
  # run dumps from that first time and must print the same window.
  local run pass log from_ns to_ns
  declare -A pid
  start=$SECONDS
  for pass in window dump; do
    for run in idle workload; do
      rm -f $out/$run.vcd
      if [ $pass = dump ]; then
        from_ns=$(figure $out/logs/${run}_window.log ${run}_from_ns) || fail "no window in the $run run"
        set -- +power_vcd=$out/$run.vcd +power_from_ns=$from_ns
      else
        set --
      fi
      $out/obj/bench +verilator+seed+$seed +test=$run "$@" > $out/logs/${run}_$pass.log 2>&1 &
      pid[$run]=$!
    done
    for run in idle workload; do
      log=$out/logs/${run}_$pass.log
      wait ${pid[$run]} || true
      grep -q '^BENCH PASS' $log || fail "netlist run $run failed, see $log"
    done
  done
  echo "idle power: netlist runs took $((SECONDS - start)) s"

  # ACTIVITY FILES
  # Each dump is cut at the last edge of its window, which also sets the time that OpenSTA
  # divides the toggle counts by.
  for run in idle workload; do
    from_ns=$(figure $out/logs/${run}_window.log ${run}_from_ns) || fail "no window in the $run run"
    to_ns=$(figure $out/logs/${run}_window.log ${run}_to_ns) || fail "no window in the $run run"
    [ "$(figure $out/logs/${run}_dump.log ${run}_from_ns)" = $from_ns ] \
      && [ "$(figure $out/logs/${run}_dump.log ${run}_to_ns)" = $to_ns ] \
      || fail "the $run run moved its window between the two runs"
    grep -A1 -m1 '^\$timescale' $out/$run.vcd | grep -q '1ps' || fail "$out/$run.vcd is not in ps"
    vcd[$run]=$out/${run}_window.vcd
    awk -v from=$((from_ns * 1000)) -v to=$((to_ns * 1000)) '
      /^#[0-9]+$/ {
        time = substr($0, 2) + 0
        if (!started && time != from) exit 2
        started = 1
        if (time > to) { print "#" to; cut = 1; exit }
      }
      { print }
      END { exit !cut }' $out/$run.vcd > ${vcd[$run]} \
      || fail "$out/$run.vcd does not span $from_ns to $to_ns ns"
    rm $out/$run.vcd
    echo "idle power: $run window $from_ns to $to_ns ns"
  done
}

# ACTIVITY
if [ -z "${vcd[idle]}" ]; then
  netlist_activity
fi

# PARASITICS
if [ -z "$spef" ]; then
  spef=$out/$(basename $odb .odb).spef
  rm -f $spef
  start=$SECONDS
  POWER_EXTRACT=1 POWER_PARASITICS=$spef openroad -threads $jobs -no_init -exit -log $out/logs/extract.log \
    flow/idle_power.tcl > /dev/null 2>&1 || fail "extraction, see $out/logs/extract.log"
  [ -f $spef ] || fail "no SPEF from the extraction, see $out/logs/extract.log"
  echo "idle power: extracted $spef in $((SECONDS - start)) s"
fi
if [ "$spef" = placement ]; then
  echo "idle power: note: placement estimates, not extracted parasitics"
fi

# POWER
declare -A pid
start=$SECONDS
for run in idle workload; do
  POWER_PARASITICS=$spef POWER_VCD=${vcd[$run]} POWER_SCOPE=heuchera_dpd_tb/dut/netlist \
    openroad -threads 1 -no_init -exit -log $out/logs/power_$run.log flow/idle_power.tcl > /dev/null 2>&1 &
  pid[$run]=$!
done
for run in idle workload; do
  wait ${pid[$run]} || fail "power report $run, see $out/logs/power_$run.log"
done
echo "idle power: power reports took $((SECONDS - start)) s"

declare -A cells_mw
for run in idle workload; do
  log=$out/logs/power_$run.log
  read -r annotated pins < <(awk '/^power: annotated/ { print $3, $5 }' $log) || true
  [ -n "${pins:-}" ] || fail "no annotation figures in $log"
  awk -v part=$annotated -v all=$pins -v limit=$annotated_pct 'BEGIN { exit !(all > 0 && 100 * part >= limit * all) }' \
    || fail "$run activity annotates $annotated of $pins pins, below $annotated_pct%"
  cells_mw[$run]=$(awk '/^power: standard cells/ { print $4 }' $log)
  [ -n "${cells_mw[$run]}" ] || fail "no standard-cell power in $log"
  macros=$(awk '/^power: macros/ { print $4 }' $log)
  echo "idle power: $run annotated $annotated of $pins pins, standard cells ${cells_mw[$run]} mW, macros $macros mW (left out)"
done

# LIMIT
# The idle window must also have all four core root gates closed
read -r closed gates < <(awk '/^power: clock gate u_core\./ { gates++; if ($5 + 0 == 0) closed++ }
  END { print closed + 0, gates + 0 }' $out/logs/power_idle.log)
echo "idle power: $closed of $gates core root gates closed in the idle window"
ratio=$(awk -v idle=${cells_mw[idle]} -v full=${cells_mw[workload]} 'BEGIN {
  if (full <= 0) exit 1
  printf "%.2f", 100 * idle / full }') || fail "full-load standard-cell power is not positive"
echo "idle power: at ss_100C_1v60, max extraction: idle ${cells_mw[idle]} mW, full load ${cells_mw[workload]} mW, ratio $ratio% (limit $limit_pct%)"

failures=""
awk -v ratio=$ratio -v limit=$limit_pct 'BEGIN { exit !(ratio <= limit) }' \
  || failures+="idle is $ratio% of full load, above $limit_pct%; "
[ $closed = 4 ] && [ $gates = 4 ] || failures+="$closed of $gates core root gates closed in the idle window; "
[ -z "$failures" ] || fail "${failures%; }"
echo "idle power: PASS"
