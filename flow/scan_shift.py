#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
os.chdir(ROOT)

netlist = Path(os.environ.get("NETLIST", "build/heuchera_dpd/final.v"))
chain_list = Path(os.environ.get("CHAINS", "build/heuchera_dpd/reports/scan_chains.txt"))
work = Path(os.environ.get("SCAN_SIM_DIR", "build/scan_sim"))
timeout = int(os.environ.get("SCAN_SIM_TIMEOUT", "900"))
left_out_list = Path(os.environ["SCAN_LEFT_OUT"]) if os.environ.get("SCAN_LEFT_OUT") else None

TOP = "heuchera_dpd"
CHAINS = 12
DRIVEN = ["core_clk", "daca_clk", "dacb_clk", "obs_clk", "ring_clk", "por_n", "test_mode", "scan_en",
          "scan_in", "scan_out"]
CELLS = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"


def fail(reason):
    print(f"scan shift: FAIL {reason}")
    sys.exit(1)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# INPUTS
for path in (netlist, chain_list, CELLS / "primitives.v", CELLS / "sky130_fd_sc_hd.v", left_out_list):
    if path and not path.is_file():
        fail(f"missing file {path}")
work.mkdir(parents=True, exist_ok=True)

# CHAIN LIST
# Database names escape bus brackets (line\[3\]), the netlist does not
chains = [[] for _ in range(CHAINS)]
for number, line in enumerate(chain_list.read_text().splitlines(), 1):
    if not line.strip():
        continue
    match = re.fullmatch(r"(\d+) (\S+)", line.strip())
    if not match or int(match.group(1)) >= CHAINS:
        fail(f"{chain_list}:{number}: cannot parse '{line}'")
    chains[int(match.group(1))].append(match.group(2).replace("\\[", "[").replace("\\]", "]"))
for index, chain in enumerate(chains):
    if not chain:
        fail(f"chain {index} is empty in {chain_list}")
listed = [flop for chain in chains for flop in chain]
if len(set(listed)) != len(listed):
    fail(f"{chain_list} lists a flop twice")

# FLOPS LEFT OUT
# One netlist name a line, the reason in comment lines
left_out = []
reason = []
if left_out_list:
    for number, line in enumerate(left_out_list.read_text().splitlines(), 1):
        entry = line.strip()
        if entry.startswith("#"):
            reason.append(entry.lstrip("# "))
        elif re.fullmatch(r"\S+", entry):
            left_out.append(entry)
        elif entry:
            fail(f"{left_out_list}:{number}: cannot parse '{line}'")
    reason = [sentence for sentence in reason if sentence]
    if not left_out:
        fail(f"{left_out_list} lists no flops")
    if not reason:
        fail(f"{left_out_list} gives no reason")
    if len(set(left_out)) != len(left_out):
        fail(f"{left_out_list} lists a flop twice")

# NETLIST
text = netlist.read_text()
module = re.search(rf"^module {TOP}\b.*?^endmodule", text, re.M | re.S)
if not module:
    fail(f"no module {TOP} in {netlist}")
body = module.group(0)

masters = {}
for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
    if master not in ("module", "input", "output", "inout", "wire", "assign"):
        masters[name.lstrip("\\")] = master
missing = [flop for flop in listed if flop not in masters]
if missing:
    fail(f"{len(missing)} listed flops not in the netlist, first {missing[0]}")
not_scan = [flop for flop in listed if not masters[flop].startswith("sky130_fd_sc_hd__sdf")]
if not_scan:
    fail(f"{len(not_scan)} listed instances are not scan flops, first {not_scan[0]} ({masters[not_scan[0]]})")
scan_flops = sum(1 for master in masters.values() if master.startswith("sky130_fd_sc_hd__sdf"))
if scan_flops != len(listed):
    fail(f"{scan_flops} scan flops in the netlist, {len(listed)} in the chain list")

# A plain flop must be named in the list of flops left out, and every name there must be a plain flop
plain = {name: master for name, master in masters.items() if re.match(r"sky130_fd_sc_hd__e?df", master)}
unlisted = sorted(set(plain) - set(left_out))
if unlisted:
    fail(f"{len(unlisted)} plain flops outside the scan chains and not listed as left out, "
         f"first {unlisted[0]} ({plain[unlisted[0]]})")
for flop in left_out:
    if flop not in masters:
        fail(f"{flop} is listed as left out but is not in the netlist")
    if flop not in plain:
        fail(f"{flop} is listed as left out but is a {masters[flop]}, not a plain flop")
if left_out:
    print(f"left out of the scan chains, {len(left_out)} flops listed in {left_out_list}: {' '.join(reason)}")
    for flop in left_out:
        print(f"  {flop} ({plain[flop]})")

# Ports, bit-blasted (\scan_in[3]) or as buses
ports = []
for direction, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;", body, re.M):
    name = name.lstrip("\\")
    ports.append((direction, name, re.sub(r"\[\d+\]$", "", name)))
for base in DRIVEN:
    if not any(port[2] == base for port in ports):
        fail(f"no port {base} in {netlist}")

# GENERATED TESTBENCH PART
connections = []
for direction, name, base in ports:
    if base in DRIVEN:
        bit = name[len(base):]
        connections.append(f".{verilog_name(name)}({base}{bit})")
    elif direction == "input":
        connections.append(f".{verilog_name(name)}('0)")
    else:
        connections.append(f".{verilog_name(name)}()")

offsets = []
probes = []
for chain in chains:
    offsets.append(len(probes))
    probes.extend(chain)

header = work / "scan_chain_list.svh"
with header.open("w") as out:
    out.write(f"localparam int CHAINS = {CHAINS};\n")
    out.write(f"localparam int FLOPS = {len(probes)};\n\n")
    out.write(f"{TOP} dut (\n  " + ",\n  ".join(connections) + "\n);\n\n")
    for name, values in (("chain_length", [len(chain) for chain in chains]), ("chain_offset", offsets)):
        out.write(f"function automatic int {name}(int chain);\n  case (chain)\n")
        for index, value in enumerate(values):
            out.write(f"    {index}: return {value};\n")
        out.write("    default: return 0;\n  endcase\nendfunction\n\n")
    out.write("wire [FLOPS-1:0] probe;\n")
    for position, flop in enumerate(probes):
        out.write(f"assign probe[{position}] = dut.{verilog_name(flop)}.Q;\n")

# COMPILE AND RUN
# Flops switch 1 ns after their clock edge while buffers, delay cells and clock gates have no delay,
# so neither a clock tree nor hold buffers can race the shift in the simulation.
image = work / "scan_shift.vvp"
log = work / "scan_shift.log"
compile_command = [
    "iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-I", str(work), "-s", "scan_shift_tb",
    "-o", str(image), "tb/scan_shift_tb.sv", "tb/scan_cells.v",
    str(CELLS / "primitives.v"), str(CELLS / "sky130_fd_sc_hd.v"), str(netlist),
]
start = time.time()
try:
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=timeout)
except FileNotFoundError:
    fail("iverilog not found")
except subprocess.TimeoutExpired:
    fail(f"compile timed out after {timeout} s")
compiled = time.time()
(work / "compile.log").write_text(result.stdout + result.stderr)
if result.returncode != 0:
    print("\n".join((result.stdout + result.stderr).splitlines()[:20]))
    fail(f"compile error, see {work}/compile.log")

try:
    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                            timeout=timeout - (compiled - start))
except FileNotFoundError:
    fail("vvp not found")
except subprocess.TimeoutExpired:
    fail(f"simulation timed out, {timeout} s limit")
log.write_text(result.stdout + result.stderr)
finished = time.time()

# Position of the first wrong flop is named from the chain list
summary = []
for line in result.stdout.splitlines():
    match = re.match(r"chain\s+(\d+) ", line)
    if not match:
        continue
    chain = int(match.group(1))
    position = re.search(r"first at position (\d+)\)", line)
    if position and chain < CHAINS and int(position.group(1)) < len(chains[chain]):
        line = line.replace(position.group(0), f"{position.group(0)[:-1]}, {chains[chain][int(position.group(1))]})")
    summary.append(line)
    print(line)
print(f"run time: compile {compiled - start:.0f} s, simulation {finished - compiled:.0f} s")
verdicts = [line for line in result.stdout.splitlines() if line.startswith("scan shift: ")]
if result.returncode != 0:
    fail(f"simulator exit status {result.returncode}, see {log}")
if len(summary) != CHAINS or not verdicts:
    fail(f"incomplete simulation output, see {log}")
if verdicts[-1] == "scan shift: PASS" and any(line.endswith("FAIL") for line in summary):
    fail(f"chain failures under a passing verdict, see {log}")
print(verdicts[-1])
sys.exit(0 if verdicts[-1] == "scan shift: PASS" else 1)
