#!/usr/bin/env python3
# ============================================================================
# check_gm_carry.py   GM tree carries that synthesis ties low
# ============================================================================
# Synthesis finds the top carry of each GM lane tree constant and ties its
# register to a TIELO net. Sign-off's rtl check leaves these points
# undecided, so they are proved here.
import argparse
import os
import re
import subprocess
import sys

LANE_TOPS = [15, 31, 47, 63]
RTL_FILES = ["fgu_gmul.v", "fgu_gmul_tree.v", "fgu_prefix_adder.v", "fgu_clock_gate.v"]


def fail(message):
    print(f"FAIL gm_carry: {message}")
    sys.exit(1)


def prove_rtl(rtl_dir, gmul_override, work):
    sources = [os.path.join(rtl_dir, name) for name in RTL_FILES]
    if gmul_override:
        sources[0] = gmul_override
    for path in sources:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    # The registers and clock gates are taken out, since only the X1 cone of
    # x1_mul_carry is proved.
    stub = os.path.join(work, "icg_stub.v")
    with open(stub, "w") as handle:
        handle.write("module ICGx1_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK);\nendmodule\n")
    claims = " ".join(f"-prove x1_mul_carry[{bit}] 1'b0" for bit in LANE_TOPS)
    script = os.path.join(work, "prove.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog -sv {' '.join(sources)}\n")
        handle.write(f"read_verilog -lib {stub}\n")
        handle.write("hierarchy -top fgu_gmul\nproc\nflatten\nopt_clean\n")
        handle.write("expose w:x1_mul_carry\n")
        handle.write("delete t:$dff t:ICGx1_ASAP7_75t_R\n")
        handle.write(f"sat {claims} -timeout 600\n")
    log_path = os.path.join(work, "prove.log")
    with open(log_path, "w") as log:
        result = subprocess.run(["yosys", "-s", script], stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as handle:
        log_text = handle.read()
    if "SAT proof finished - no model found: SUCCESS!" in log_text and result.returncode == 0:
        print(f"pass  RTL: x1_mul_carry bits {LANE_TOPS} are 0 for every operand (yosys sat)")
        return True
    if "model found: FAIL" in log_text:
        print(f"fail  RTL: a model sets one of x1_mul_carry bits {LANE_TOPS} (log {log_path})")
        return False
    fail(f"yosys gave no proof verdict (exit {result.returncode}, log {log_path})")


def check_netlist(netlist_path):
    if not os.path.isfile(netlist_path):
        fail(f"{netlist_path} does not exist")
    with open(netlist_path) as handle:
        text = handle.read()

    tied_low = set(re.findall(r"TIELO\w*\s+\S+\s*\(\s*\.L\(([^)]+?)\s*\)", text))
    good = True
    for bit in LANE_TOPS:
        name = re.escape(f"\\u_gmul.gm_x2_mul_carry[{bit}]_reg")
        match = re.search(name + r"\s*\((.*?)\);", text, re.S)
        if not match:
            fail(f"no register gm_x2_mul_carry[{bit}] in {netlist_path}")
        data = re.search(r"\.D\(([^)]+?)\s*\)", match.group(1))
        if not data:
            fail(f"gm_x2_mul_carry[{bit}] has no D connection")
        net = data.group(1).strip()
        if net in tied_low:
            print(f"pass  netlist: gm_x2_mul_carry[{bit}]/D on tie-low net {net}")
        else:
            print(f"fail  netlist: gm_x2_mul_carry[{bit}]/D on {net}, which no TIELO cell drives")
            good = False
    return good


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--netlist", default="build/fgu/1_synth.v")
    parser.add_argument("--gmul", help="a changed copy of fgu_gmul.v, for the bad case")
    parser.add_argument("--work", default="build/checks/gm_carry")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    rtl_good = prove_rtl(arguments.rtl, arguments.gmul, arguments.work)
    netlist_good = check_netlist(arguments.netlist)
    if not (rtl_good and netlist_good):
        fail("the GM lane carries are not constant in both designs")
    print("PASS gm_carry")


if __name__ == "__main__":
    main()
