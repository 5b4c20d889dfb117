#!/usr/bin/env python3
# Table SRAM inputs against asynchronous resets

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"
CLOCK_PIN = "A_CLK"


def error(text):
    print(f"ERROR table_inputs: {text}")
    sys.exit(2)


# Sequential cells of a Liberty file and the pins that clear or set them
def sequential_cells(liberty):
    cells = {}
    name = None
    for line in liberty.read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            name = match.group(1)
            continue
        if name is None:
            continue
        if re.match(r"\s*(ff|latch)\s*\(", line):
            cells.setdefault(name, set())
        match = re.match(r"\s*(clear|preset)\s*:\s*\"([^\"]*)\"", line)
        if match:
            cells.setdefault(name, set()).update(re.findall(r"[A-Za-z_]\w*", match.group(2)))
    return cells


def main():
    parser = argparse.ArgumentParser(description="list the registers with an asynchronous clear or set that drive "
                                     "an input of the table SRAM")
    parser.add_argument("netlist", help="gate-level netlist of azc_top")
    parser.add_argument("--top", default="azc_top")
    args = parser.parse_args()

    # Read the kit's cells
    if "PDK_ROOT" not in os.environ:
        error("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    libraries = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
                 kit / f"sg13g2_sram/lib/{MACRO}_typ_1p20V_25C.lib"]
    for library in libraries:
        if not library.is_file():
            error(f"no {library}")
    netlist = Path(args.netlist)
    if not netlist.is_file():
        error(f"no {netlist}")
    sequential = sequential_cells(libraries[0])
    if "sg13g2_dfrbp_1" not in sequential or "RESET_B" not in sequential["sg13g2_dfrbp_1"]:
        error(f"{libraries[0]} gives no clear pin of sg13g2_dfrbp_1")

    # Flatten the netlist into bits with Yosys
    print(f"table_inputs: reading {netlist}", flush=True)
    with tempfile.TemporaryDirectory() as folder:
        design = Path(folder) / "design.json"
        script = "".join(f"read_liberty -lib {library}; " for library in libraries)
        script += f"read_verilog {netlist}; setattr -mod -unset keep_hierarchy; flatten; write_json {design}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not design.is_file():
            error(f"yosys could not read {netlist}: {(result.stderr or result.stdout).strip()[-400:]}")
        modules = json.loads(design.read_text())["modules"]
    if args.top not in modules:
        error(f"{netlist} has no module {args.top}")
    module = modules[args.top]
    cells = module["cells"]

    # Drivers of every bit, and the names of the ports
    drivers = {}
    for name, cell in cells.items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    drivers[bit] = (name, pin)
    ports = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                ports[bit] = name

    def constant(bit, value):
        if bit == value:
            return True
        if bit in drivers:
            cell = cells[drivers[bit][0]]
            return cell["type"] == {"1": "sg13g2_tiehi", "0": "sg13g2_tielo"}[value]
        return False

    # Walk back from each input of the macro through the logic to registers and ports
    macros = [name for name, cell in cells.items() if cell["type"] == MACRO]
    if len(macros) != 1:
        error(f"expected one {MACRO} in {args.top}, found {len(macros)}")
    macro = cells[macros[0]]
    inputs = [pin for pin, direction in macro["port_directions"].items() if direction == "input" and pin != CLOCK_PIN]
    print(f"table_inputs: {macros[0]}, {len(inputs)} input pins besides {CLOCK_PIN}", flush=True)

    misses = {}
    registers = set()
    walked = 0
    for pin in sorted(inputs):
        stack = [bit for bit in macro["connections"][pin]]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in ("0", "1", "x", "z") or bit in seen or constant(bit, "1") or constant(bit, "0"):
                continue
            seen.add(bit)
            walked += 1
            if bit in ports:
                misses.setdefault(f"port {ports[bit]}", set()).add(pin)
                continue
            if bit not in drivers:
                misses.setdefault(f"undriven bit {bit}", set()).add(pin)
                continue
            name, _ = drivers[bit]
            cell = cells[name]
            if cell["type"] in sequential:
                registers.add(name)
                for reset in sorted(sequential[cell["type"]]):
                    for reset_bit in cell["connections"].get(reset, []):
                        if not constant(reset_bit, "1"):
                            misses.setdefault(f"{name} ({cell['type']}, {reset} not tied high)", set()).add(pin)
                continue
            if "port_directions" not in cell:
                misses.setdefault(f"{name} ({cell['type']}, not a kit cell)", set()).add(pin)
                continue
            for input_pin, direction in cell["port_directions"].items():
                if direction == "input":
                    stack.extend(cell["connections"][input_pin])
    print(f"table_inputs: {walked} bits walked back to {len(registers)} registers", flush=True)

    # Walk back from the data input of each of those registers to the registers and ports that feed it
    sources = set()
    walked = 0
    for register in sorted(registers):
        cell = cells[register]
        if "D" not in cell["connections"]:
            misses.setdefault(f"{register} ({cell['type']}, no D pin)", set()).add("D")
            continue
        stack = list(cell["connections"]["D"])
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in ("0", "1", "x", "z") or bit in seen or constant(bit, "1") or constant(bit, "0"):
                continue
            seen.add(bit)
            walked += 1
            if bit in ports:
                misses.setdefault(f"port {ports[bit]}", set()).add(f"{register}/D")
                continue
            if bit not in drivers:
                misses.setdefault(f"undriven bit {bit}", set()).add(f"{register}/D")
                continue
            name, _ = drivers[bit]
            source = cells[name]
            if source["type"] in sequential:
                sources.add(name)
                for reset in sorted(sequential[source["type"]]):
                    for reset_bit in source["connections"].get(reset, []):
                        if not constant(reset_bit, "1"):
                            misses.setdefault(f"{name} ({source['type']}, {reset} not tied high)", set()).add(
                                f"{register}/D")
                continue
            if "port_directions" not in source:
                misses.setdefault(f"{name} ({source['type']}, not a kit cell)", set()).add(f"{register}/D")
                continue
            for input_pin, direction in source["port_directions"].items():
                if direction == "input":
                    stack.extend(source["connections"][input_pin])
    print(f"table_inputs: {walked} bits walked back from their D pins to {len(sources)} registers", flush=True)

    if not registers and not misses:
        error("no register drives the macro, so nothing was judged")
    if not sources and not misses:
        error("no register feeds the registers that drive the macro, so nothing was judged")
    if misses:
        for source in sorted(misses):
            targets = sorted(misses[source])
            more = f" and {len(targets) - 8} more" if len(targets) > 8 else ""
            print(f"  {source} -> {', '.join(targets[:8])}{more}")
        print(f"FAIL table_inputs: {len(misses)} of the sources of the table SRAM's inputs, or of their registers' "
              "D inputs, can change them between clk edges")
        sys.exit(1)
    print(f"PASS table_inputs: every input of the table SRAM comes from {len(registers)} registers without "
          f"an asynchronous clear or set, whose D inputs come from {len(sources)} such registers")


if __name__ == "__main__":
    main()
