#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "netlist" / "four_state_tb.v"
SRAM_MODEL = ROOT / "tb" / "sram_model.v"
SIGNALS = [
    "s_axi_awready",
    "s_axi_wready",
    "s_axi_arready",
    "s_axi_bvalid",
    "s_axi_rvalid",
    "s_axi_bresp",
    "s_axi_rresp",
    "dac_i",
    "dac_q",
    "scan_out",
]
VERDICT = "four-state reset check"


def fail(message):
    print(f"{VERDICT}: FAIL, {message}")
    sys.exit(1)


def cell_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    folder = Path(pdk) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    return [folder / "primitives.v", folder / "sky130_fd_sc_hd.v"]


def run(command, seconds, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {seconds:.0f} s")
    log.write_text(result.stdout + result.stderr)
    return result


def show_tail(text, lines=20):
    for line in text.strip().splitlines()[-lines:]:
        print(f"  {line}")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the tributary netlist.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "netsim" / "four_state")
    parser.add_argument("--timeout", type=float, default=180, help="seconds for each of compile and simulation")
    arguments = parser.parse_args()
    started = time.monotonic()

    sources = cell_models() + [SRAM_MODEL, arguments.netlist, BENCH]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"missing {', '.join(missing)}")
    arguments.work.mkdir(parents=True, exist_ok=True)
    image = arguments.work / "four_state.vvp"
    print(f"netlist {arguments.netlist}")

    # compile
    # the kit's functional models need a clock-to-output delay on every flip-flop, because
    # the clock buffers have none and a zero-delay flop races its neighbours
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "four_state_tb", "-o", str(image)]
    result = run(command + [str(path) for path in sources], arguments.timeout, arguments.work / "compile.log")
    if result.returncode != 0:
        show_tail(result.stdout + result.stderr)
        fail("the netlist does not compile")
    port_warnings = [line for line in result.stderr.splitlines() if BENCH.name in line and "warning" in line.lower()]
    if port_warnings:
        show_tail("\n".join(port_warnings))
        fail("the netlist's ports do not match the testbench")

    # simulate
    result = run(["vvp", "-n", str(image)], arguments.timeout, arguments.work / "simulation.log")
    if result.returncode != 0:
        show_tail(result.stdout + result.stderr)
        fail(f"vvp exited with {result.returncode}")

    found = {}
    checked = None
    for line in result.stdout.splitlines():
        if line.startswith("reset released"):
            print(line)
        match = re.match(r"signal (\w+) width (\d+) unknown_cycles (\d+) first ([\d.]+) value (\S+)", line)
        if match:
            name, width, count, first, value = match.groups()
            found[name] = (int(width), int(count), float(first), value[-int(width):])
        match = re.match(r"checked (\d+) clk_core cycles", line)
        if match:
            checked = int(match.group(1))
    if checked is None or set(found) != set(SIGNALS):
        show_tail(result.stdout + result.stderr)
        fail("the testbench did not finish")

    # results
    print(f"{'output':16}{'bits':>5}  unknown after release")
    unknown = []
    for name in SIGNALS:
        width, count, first, value = found[name]
        if count:
            unknown.append(name)
            detail = f"{count} of {checked} cycles, first {first:.3f} ns after release ({value})"
        else:
            detail = f"0 of {checked} cycles"
        print(f"{name:16}{width:>5}  {detail}")

    seconds = time.monotonic() - started
    if unknown:
        fail(f"X or Z on {', '.join(unknown)} after reset ({seconds:.0f} s)")
    print(f"{VERDICT}: PASS, {len(SIGNALS)} outputs known for {checked} clk_core cycles after reset ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
