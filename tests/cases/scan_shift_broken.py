#!/usr/bin/env python3
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
os.chdir(ROOT)

netlist = Path(os.environ.get("NETLIST", "build/heuchera_dpd/final.v"))
chain_list = Path(os.environ.get("CHAINS", "build/heuchera_dpd/reports/scan_chains.txt"))
work = Path(os.environ.get("CASES_DIR", "build/scan_sim/cases"))
jobs = int(os.environ.get("JOBS", "1"))

for path in (netlist, chain_list):
    if not path.is_file():
        sys.exit(f"scan shift cases: missing file {path}")
work.mkdir(parents=True, exist_ok=True)

chains = {}
for line in chain_list.read_text().splitlines():
    chain, flop = line.split()
    chains.setdefault(int(chain), []).append(flop.replace("\\[", "[").replace("\\]", "]"))
text = netlist.read_text()


def scd_pin(flop):
    instance = re.search(r"\s\\?" + re.escape(flop) + r"\s+\((.*?)\);", text, re.S)
    pin = re.search(r"\.SCD\((\\\S+ |[^)]*)\)", instance.group(1))
    start = instance.start(1) + pin.start(1)
    return start, start + len(pin.group(1)), pin.group(1)


def replace_spans(edits):
    result = text
    for start, end, net in sorted(edits, reverse=True):
        result = result[:start] + net + result[end:]
    return result


# BROKEN INPUTS
# Chain 0 with the scan inputs of two flops exchanged, which splits off a loop
first = scd_pin(chains[0][100])
second = scd_pin(chains[0][300])
(work / "swapped_scd.v").write_text(replace_spans([(first[0], first[1], second[2]), (second[0], second[1], first[2])]))

# Chain 11 cut at position 120
cut = scd_pin(chains[11][120])
(work / "cut_chain.v").write_text(replace_spans([(cut[0], cut[1], "1'b0")]))

# Chain list with two neighbours of chain 2 exchanged, the netlist intact
lines = chain_list.read_text().splitlines()
index = [number for number, line in enumerate(lines) if line.startswith("2 ")][200]
lines[index], lines[index + 1] = lines[index + 1], lines[index]
(work / "swapped_list.txt").write_text("\n".join(lines) + "\n")

# RUNS
cases = [
    ("good", netlist, chain_list, True),
    ("swapped_scd", work / "swapped_scd.v", chain_list, False),
    ("cut_chain", work / "cut_chain.v", chain_list, False),
    ("swapped_list", netlist, work / "swapped_list.txt", False),
]


def run(case):
    name, case_netlist, case_chains, passes = case
    environment = dict(os.environ, NETLIST=str(case_netlist), CHAINS=str(case_chains),
                       SCAN_SIM_DIR=str(work / name))
    result = subprocess.run([sys.executable, "flow/scan_shift.py"], env=environment,
                            capture_output=True, text=True)
    (work / f"{name}.log").write_text(result.stdout + result.stderr)
    return name, result, passes


wrong = 0
with ThreadPoolExecutor(max_workers=jobs) as pool:
    for name, result, passes in pool.map(run, cases):
        failures = [line for line in result.stdout.splitlines() if "FAIL" in line]
        expected = (result.returncode == 0) == passes
        wrong += not expected
        print(f"case {name}: exit {result.returncode}, expected {'pass' if passes else 'fail'}: "
              f"{'ok' if expected else 'WRONG'}")
        for line in failures:
            print(f"  {line}")
print(f"scan shift cases: {len(cases) - wrong} of {len(cases)} as expected")
sys.exit(1 if wrong else 0)
