import argparse
import os
import re
import sys
import time

from scan_shift import MACROS, platform_folder, read_liberty, simulate, write_models


def main():
    parser = argparse.ArgumentParser(description="Runs an ssn_tile gate netlist through reset in Icarus and checks that no control output is unknown.")
    parser.add_argument("netlist")
    parser.add_argument("build", nargs="?", default="build/h-scan")
    parser.add_argument("--spoil", choices=["skip-reset"],
                        help="never assert rst_n or ring_rst_n, so the flops stay unknown; the check must then fail")
    parser.add_argument("--core-cycles", type=int, default=200)
    parser.add_argument("--ring-cycles", type=int, default=50)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for compile and simulation each")
    arguments = parser.parse_args()
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    start = time.time()

    if not os.path.isfile(arguments.netlist):
        sys.exit(f"FAIL no netlist {arguments.netlist}")
    cells = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s", open(arguments.netlist).read(), re.M))
    models = os.path.join(build, "four_state_cells.v")
    write_models(cells, read_liberty(platform_folder()), models)
    print(f"netlist: {len(cells)} cell types, models written in {time.time() - start:.0f} s")

    binary = os.path.join(build, "four_state.vvp")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "four_state_tb",
                       os.path.join(root, "tb", "four_state_tb.sv"), os.path.abspath(arguments.netlist), models,
                       *[os.path.join(root, "macros", f"{macro}.v") for macro in MACROS]]
    run_command = ["vvp", "-n", binary, f"+core_cycles={arguments.core_cycles}", f"+ring_cycles={arguments.ring_cycles}"]
    if arguments.spoil:
        run_command.append("+skip_reset")
        print("resets never asserted")
    for step, command in (("compile", compile_command), ("simulation", run_command)):
        if not simulate(step, command, os.path.join(build, f"four_state_{step}.log"), arguments.timeout):
            return 1

    # the testbench's own verdict, which must be present
    lines = [line.rstrip() for line in open(os.path.join(build, "four_state_simulation.log"))]
    for line in lines:
        if re.match(r"(FAIL|PASS|res_data:|ring_out_data:|FOUR STATE)", line):
            print(line)
    if "FOUR STATE PASS" not in lines or any(line.startswith(("FAIL", "FOUR STATE FAIL")) for line in lines):
        if not any(line.startswith("FOUR STATE") for line in lines):
            print("FAIL the testbench gave no verdict")
        print(f"four-state: {time.time() - start:.0f} s in all")
        return 1
    print(f"four-state: {time.time() - start:.0f} s in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
