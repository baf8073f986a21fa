#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/heuchera_dpd}
netlist=${NETLIST:-$build/final.v}
work=${FOUR_STATE_DIR:-build/checks/four_state}
time_limit=${FOUR_STATE_TIMEOUT:-1800}
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=sky130_sram_2kbyte_1rw1r_32x512_8
sram_model=${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog/$sram.v

fail() {
  echo "four-state: FAIL $*"
  exit 1
}

# INPUTS
for tool in iverilog vvp timeout python3; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
for file in "$netlist" tb/four_state_tb.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram_model"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work/$sram.v" "$work/four_state_ports.vh" "$work/four_state.vvp" "$work/compile.log" "$work/four_state.log"
echo "four-state: netlist $netlist"

# SRAM MODEL
# The kit's model reads mem before declaring it, which Icarus rejects, so a
# run-time copy declares it first. Its read messages are turned off as well.
python3 - "$sram_model" "$work/$sram.v" <<'EOF' || fail "cannot patch the SRAM model"
import re, sys
text = open(sys.argv[1]).read()
declaration = re.search(r"^\s*reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
anchor = re.search(r"^\s*parameter T_HOLD = .*\n", text, re.M)
verbose = re.search(r"parameter VERBOSE = 1 ;", text)
if not (declaration and anchor and verbose) or anchor.start() > declaration.start():
    sys.exit("the model no longer has the expected form")
text = text[:declaration.start()] + text[declaration.end():]
text = text.replace(anchor.group(0), anchor.group(0) + declaration.group(0), 1)
text = text.replace(verbose.group(0), "parameter VERBOSE = 0 ;", 1)
open(sys.argv[2], "w").write("`timescale 1ns/1ps\n" + text)
EOF

# PORT CONNECTIONS
python3 - "$netlist" "$work/four_state_ports.vh" <<'EOF' || fail "cannot connect the ports of $netlist"
import re, sys
text = open(sys.argv[1]).read()
module = re.search(r"^\s*module\s+heuchera_dpd\b(.*?)^\s*endmodule", text, re.M | re.S)
if not module:
    sys.exit("no module heuchera_dpd")
ports = {
    "core_clk": 1, "daca_clk": 1, "dacb_clk": 1, "obs_clk": 1, "ring_clk": 1, "por_n": 1,
    "in_a_i": 16, "in_a_q": 16, "in_a_valid": 1, "in_a_ready": 1,
    "in_b_i": 16, "in_b_q": 16, "in_b_valid": 1, "in_b_ready": 1,
    "dac_a_i": 16, "dac_a_q": 16, "dac_a_valid": 1, "dac_b_i": 16, "dac_b_q": 16, "dac_b_valid": 1,
    "obs_in_i": 16, "obs_in_q": 16, "ring_in_data": 8, "ring_in_frame": 1,
    "ring_out_data": 8, "ring_out_frame": 1, "scan_en": 1, "test_mode": 1, "scan_in": 12, "scan_out": 12,
}
connections = []
bits = {name: 0 for name in ports}
for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?([^;]+);", module.group(1), re.M):
    width = 1
    if match.group(2):
        high, low = map(int, re.findall(r"\d+", match.group(2)))
        width = high - low + 1
    for name in match.group(3).split(","):
        name = name.strip()
        bit = re.fullmatch(r"\\(\w+)\[(\d+)\]", name)
        if bit:
            base = bit.group(1)
            signal = f"{base}[{bit.group(2)}]"
            name = name + " "
        else:
            base = name.lstrip("\\")
            signal = base
        if base not in ports:
            sys.exit(f"unknown port {name}")
        bits[base] += width
        connections.append(f"    .{name}({signal})")
short = [f"{name} {bits[name]} of {width}" for name, width in ports.items() if bits[name] != width]
if short:
    sys.exit("ports not matched: " + ", ".join(short))
open(sys.argv[2], "w").write(",\n".join(connections) + "\n")
EOF

# COMPILE
# Registers and latches switch 1 ns after their clock, which keeps the zero-delay
# clock buffers and gates free of races. Nothing is initialised.
timeout $time_limit iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY=#1 -I "$work" -s four_state_tb \
  -o "$work/four_state.vvp" tb/four_state_tb.v "$netlist" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/$sram.v" \
  > "$work/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile timed out after $time_limit s"
[ $status -eq 0 ] || { tail -20 "$work/compile.log"; fail "compile error (exit $status, $work/compile.log)"; }

# SIMULATE
timeout $time_limit vvp -n "$work/four_state.vvp" > "$work/four_state.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -eq 0 ] || { tail -20 "$work/four_state.log"; fail "simulation error (exit $status, $work/four_state.log)"; }

# VERDICT
grep '^four-state:' "$work/four_state.log"
grep -q '^four-state: end of run' "$work/four_state.log" || fail "the run did not finish ($work/four_state.log)"
judged=$(grep -cE '^four-state: [a-z_]+ +(known|UNKNOWN) ' "$work/four_state.log")
[ "$judged" -eq 7 ] || fail "$judged of 7 control outputs reported"
samples=$(sed -n 's/^four-state: samples \([0-9]*\)$/\1/p' "$work/four_state.log")
[ "${samples:-0}" -gt 0 ] || fail "no samples taken"
short=$(grep -E '^four-state: [a-z_]+ +(known|UNKNOWN|not-judged) ' "$work/four_state.log" | grep -vc " samples $samples,")
[ "$short" -eq 0 ] || fail "$short outputs sampled fewer than $samples times"

# The ring passes its input bytes through, so a ring that left reset shows both values
grep -qE '^four-state: ring_out_data .*values 0 and 1$' "$work/four_state.log" \
  || fail "ring_out_data never toggled, the ring did not leave reset"
unknown=$(awk '/^four-state: [a-z_]+ +UNKNOWN /{printf "%s%s", sep, $2; sep=" "}' "$work/four_state.log")

# Name the register at the end of each chain whose scan_out is unknown
chains=$build/reports/scan_chains.txt
bits=$(sed -n 's/^four-state: scan_out UNKNOWN .*, bits \([0-9 ]*\), values.*/\1/p' "$work/four_state.log")
if [ -n "$bits" ] && [ -s "$chains" ]; then
  for bit in $bits; do
    awk -v chain=$bit '$1 == chain { last = $2 } END { print "four-state: scan_out[" chain "] comes from " last }' "$chains"
  done
fi
[ -z "$unknown" ] || fail "unknown after reset: $unknown"
echo "four-state: PASS"
