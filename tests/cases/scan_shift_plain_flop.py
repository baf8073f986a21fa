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
left_out_list = Path(os.environ.get("LEFT_OUT_LIST", "eco/underrun/scan_left_out.txt"))
work = Path(os.environ.get("CASES_DIR", "build/scan_sim/cases")) / "plain_flop"
jobs = int(os.environ.get("JOBS", "1"))

for path in (netlist, chain_list, left_out_list):
    if not path.is_file():
        sys.exit(f"scan shift plain flop cases: missing file {path}")
work.mkdir(parents=True, exist_ok=True)

text = netlist.read_text()
module = re.search(r"^module heuchera_dpd\b.*?^(?=endmodule)", text, re.M | re.S)
if not module:
    sys.exit(f"scan shift plain flop cases: no module heuchera_dpd in {netlist}")
listed = [line.strip() for line in left_out_list.read_text().splitlines()
          if line.strip() and not line.startswith("#")]
first_scan_flop = chain_list.read_text().split()[1].replace("\\[", "[").replace("\\]", "]")


def with_flops(names):
    cells = "".join(f" sky130_fd_sc_hd__dfrtp_1 \\{name}  (.CLK(core_clk), .D(1'b0), .RESET_B(por_n), .Q());\n"
                    for name in names)
    return text[:module.end()] + cells + text[module.end():]


# BROKEN INPUTS
# The listed flops added as in the ECO, alone and with one more plain flop
(work / "left_out.v").write_text(with_flops(listed))
(work / "extra_flop.v").write_text(with_flops(listed + ["extra_flop"]))

# Lists that also name a flop absent from the netlist, or a flop of chain 0
(work / "absent.txt").write_text(left_out_list.read_text() + "u_fifo_a.absent$_DFF_PN0_\n")
(work / "scan_flop.txt").write_text(left_out_list.read_text() + first_scan_flop + "\n")

# RUNS
# name, netlist, list of flops left out, passes, a line the output must hold
cases = [
    ("left_out_listed", work / "left_out.v", left_out_list, True, "scan shift: PASS"),
    ("left_out_unlisted", work / "left_out.v", None, False,
     f"{len(listed)} plain flops outside the scan chains and not listed as left out"),
    ("extra_flop_listed", work / "extra_flop.v", left_out_list, False,
     "1 plain flops outside the scan chains and not listed as left out, first extra_flop"),
    ("absent_listed", work / "left_out.v", work / "absent.txt", False,
     "u_fifo_a.absent$_DFF_PN0_ is listed as left out but is not in the netlist"),
    ("scan_flop_listed", work / "left_out.v", work / "scan_flop.txt", False,
     f"{first_scan_flop} is listed as left out but is a sky130_fd_sc_hd__sdf"),
    ("released_listed", netlist, left_out_list, False, f"{listed[0]} is listed as left out but is not in the netlist"),
]


def run(case):
    name, case_netlist, case_list, passes, line = case
    environment = dict(os.environ, NETLIST=str(case_netlist), CHAINS=str(chain_list),
                       SCAN_SIM_DIR=str(work / name))
    environment.pop("SCAN_LEFT_OUT", None)
    if case_list:
        environment["SCAN_LEFT_OUT"] = str(case_list)
    result = subprocess.run([sys.executable, "flow/scan_shift.py"], env=environment,
                            capture_output=True, text=True)
    (work / f"{name}.log").write_text(result.stdout + result.stderr)
    return name, result, passes, line


wrong = 0
with ThreadPoolExecutor(max_workers=jobs) as pool:
    for name, result, passes, line in pool.map(run, cases):
        expected = (result.returncode == 0) == passes and line in result.stdout
        wrong += not expected
        print(f"case {name}: exit {result.returncode}, expected {'pass' if passes else 'fail'}: "
              f"{'ok' if expected else 'WRONG'}")
        for output in result.stdout.splitlines():
            if "FAIL" in output or output.startswith("left out"):
                print(f"  {output}")
print(f"scan shift plain flop cases: {len(cases) - wrong} of {len(cases)} as expected")
sys.exit(1 if wrong else 0)
