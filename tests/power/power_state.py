#!/usr/bin/env python3
# Power-off state lists for the four-state test

import argparse
import json
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh])")
REGISTER = re.compile(r"^\$_?(a?l?dff|sdff|dffsr|dlatch|adlatch)")
SRAM = re.compile(r"^RM_IHPSG13_")
SRAM_MODEL = "i_SRAM_1P_behavioral_bm_bist"


def fail(text):
    print(f"power_state: FAIL {text}")
    sys.exit(1)


def escaped(name):
    return f"\\{name} "


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="yosys JSON of the top")
    parser.add_argument("--mode", choices=["rtl", "netlist"], required=True)
    parser.add_argument("--top", default="azc_top")
    parser.add_argument("--part", default="azc_part")
    parser.add_argument("--part-ports", help="yosys JSON of the partition, for its ports in RTL mode")
    parser.add_argument("--instances", default="u_part0 u_part1 u_part2 u_part3")
    parser.add_argument("--dut", default="u_dut")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def output_ports(module):
    return [name for name, port in module["ports"].items() if port["direction"] == "output"]


def output_bits(module):
    return sum(len(port["bits"]) for port in module["ports"].values() if port["direction"] == "output")


def unit(name):
    """Instance of the top that holds a register, from a flat or hierarchical name"""
    first = re.split(r"[./]", name)[0]
    return first if first != name and first.startswith("u_") else "azc_top"


def register_variables(module):
    """Named variables and memories that flip-flops or latches of a flattened RTL module drive"""
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)
    variables = set()
    for cell_name, cell in module["cells"].items():
        if not REGISTER.match(cell["type"]):
            continue
        for bit in cell["connections"]["Q"]:
            if bit not in names:
                fail(f"register cell {cell_name} drives a bit that has no name")
            variables.add(names[bit])
    memories = [name for name, memory in module.get("memories", {}).items() if not memory.get("hide_name")]
    return sorted(variables), sorted(memories)


def sram_cells(module):
    return sorted(name for name, cell in module["cells"].items() if SRAM.match(cell["type"]))


def main():
    arguments = parse_arguments()
    with open(arguments.design) as file:
        design = json.load(file)["modules"]
    if arguments.top not in design:
        fail(f"{arguments.top} is not in {arguments.design}")
    top = design[arguments.top]
    instances = arguments.instances.split()
    dut = arguments.dut

    forced = []
    wipes = []
    checks = []
    memory_checks = []

    # Partition outputs
    if arguments.mode == "rtl":
        with open(arguments.part_ports) as file:
            part_design = json.load(file)["modules"]
        ports = output_ports(part_design[arguments.part])
        bits = output_bits(part_design[arguments.part])
    else:
        if arguments.part not in design:
            fail(f"{arguments.part} is not in {arguments.design}")
        ports = output_ports(design[arguments.part])
        bits = output_bits(design[arguments.part])
    if not ports:
        fail(f"{arguments.part} has no outputs")
    for instance in instances:
        for port in ports:
            forced.append(f"{dut}.{instance}.{port}")

    if arguments.mode == "rtl":
        # Registers and memories, by the variable names of the flattened RTL
        variables, memories = register_variables(top)
        part_registers = 0
        for name in variables:
            path = f"{dut}.{name}"
            if name.split(".")[0] in instances:
                forced.append(path)
                part_registers += 1
            else:
                checks.append((name, path))
        for name in memories:
            path = f"{dut}.{name}"
            if name.split(".")[0] in instances:
                wipes.append(f"$deposit_unknown({path});")
            else:
                memory_checks.append((name, path))
        sram_paths = [f"{dut}.{name}.{SRAM_MODEL}" for name in sram_cells(top) if name.split(".")[0] in instances]
    else:
        # Flip-flops and latches of each level, by instance name
        part = design[arguments.part]
        part_flops = sorted((name, cell) for name, cell in part["cells"].items() if SEQUENTIAL.match(cell["type"]))
        part_registers = len(part_flops) * len(instances)
        for instance in instances:
            for name, cell in part_flops:
                path = f"{dut}.{instance}.{escaped(name)}"
                for pin in ("Q", "Q_N"):
                    if pin in cell["connections"]:
                        forced.append(f"{path}.{pin}")
                # A change of the timing-check notifier sets the flop state unknown
                wipes.append(f"{path}.notifier = ({path}.notifier === 1'b0);")
        for name, cell in sorted(top["cells"].items()):
            if SEQUENTIAL.match(cell["type"]):
                checks.append((name, f"{dut}.{escaped(name)}.Q"))
        sram_paths = [f"{dut}.{instance}.{escaped(name)}.{SRAM_MODEL}" for instance in instances
                      for name in sram_cells(part)]

    # SRAM contents and read registers of the partitions
    for path in sram_paths:
        wipes.append(f"$deposit_unknown({path}.memory);")
        forced.append(f"{path}.dr_r")

    if part_registers == 0 or not checks:
        fail(f"found {part_registers} partition registers and {len(checks)} always-on registers")

    with open(arguments.output, "w") as file:
        file.write(f"// Generated by tests/power/power_state.py from {arguments.design}, do not edit\n\n")
        file.write(f"localparam int PARTITION_REGISTERS = {part_registers};\n")
        file.write(f"localparam int PARTITION_SRAMS = {len(sram_paths)};\n")
        file.write(f"localparam int PARTITION_OUTPUT_BITS = {bits * len(instances)};\n")
        file.write(f"localparam int PARTITIONS = {len(instances)};\n")
        file.write(f"localparam int ALWAYS_ON_REGISTERS = {len(checks)};\n")
        file.write(f"localparam int ALWAYS_ON_MEMORIES = {len(memory_checks)};\n\n")
        file.write("task automatic wipe_partition_state();\n")
        for line in wipes:
            file.write(f"  {line}\n")
        file.write("endtask\n\n")
        file.write("task automatic supply_off();\n")
        for path in forced:
            file.write(f"  $force_unknown({path});\n")
        file.write("  wipe_partition_state();\n")
        file.write("endtask\n\n")
        file.write("task automatic supply_on();\n")
        for path in forced:
            file.write(f"  $release_unknown({path});\n")
        file.write("  wipe_partition_state();\n")
        file.write("endtask\n\n")
        everything = checks + memory_checks
        units = sorted({unit(name) for name, _ in everything})
        file.write(f"int unknown_words [{len(everything)}];\n")
        file.write(f"int unknown_in_unit [{len(units)}];\n\n")
        file.write("// Count the always-on registers that hold an unknown word, or with more of them than at the baseline\n")
        file.write("function automatic int unknown_always_on(input bit baseline, input bit show);\n")
        file.write("  int count = 0;\n")
        file.write("  int words;\n")
        for index, (name, path) in enumerate(everything):
            file.write(f"  words = $count_unknown({path});\n")
            file.write(f"  if (baseline) unknown_words[{index}] = words;\n")
            file.write(f"  if (baseline ? words != 0 : words > unknown_words[{index}]) begin count++; "
                       f"if (baseline) unknown_in_unit[{units.index(unit(name))}]++; "
                       f"if (show && count <= 10) $display(\"  always-on register {name}: %0d unknown words\", words); "
                       f"end\n")
        file.write("  return count;\n")
        file.write("endfunction\n\n")
        file.write("// List the baseline's unknown registers by unit\n")
        file.write("task automatic show_unknown_units();\n")
        for index, name in enumerate(units):
            file.write(f"  if (unknown_in_unit[{index}] != 0) $display(\"  %0d in {name}\", unknown_in_unit[{index}]);\n")
        file.write("endtask\n")

    print(f"power_state: {part_registers} partition registers and {len(sram_paths)} SRAMs to clear, "
          f"{len(ports)} outputs ({bits} bits) on each of {len(instances)} partitions, {len(checks)} always-on registers "
          f"and {len(memory_checks)} always-on memories to check")


if __name__ == "__main__":
    main()
