#!/usr/bin/env python3
"""Netlist inputs of the four-state check: control pin list and fault copies"""

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+(?:\s*\[\d+\])?)\s*=\s*(\\\S+\s|[^;\s]+(?:\s*\[\d+\])?)\s*$", re.S)
PORT_DIRECTION = re.compile(r"^\s*(input|output)\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", re.M)

# Control pins of the cells and macros whose unknown value the models do not
# carry on: an unknown clock gate enable still clocks the flops behind it, and
# the SRAM models skip an access with an unknown enable
INTERNAL_PINS = {
    "ICGx1_ASAP7_75t_L": ("ENA", "SE"),
    "fakeram7_128x64": ("ce_in", "we_in"),
    "fakeram7_256x34": ("ce_in", "we_in"),
    "fakeregfile_128x64": ("wen_in", "ren_in"),
}


def net_name(text):
    return re.sub(r"\s+", "", text.strip()) if text else ""


def statements(path):
    """Module name and statements (instances and assigns) of each module."""
    text = pathlib.Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.S | re.M):
        body = match.group(2)
        modules[match.group(1)] = body.split(";")
    return text, modules


def cell_outputs(cell_models):
    """Output pin names of each cell model."""
    outputs = {}
    text = pathlib.Path(cell_models).read_text()
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.S | re.M):
        outputs[match.group(1)] = {name for direction, name in PORT_DIRECTION.findall(match.group(2))
                                   if direction == "output"}
    return outputs


def instances(body):
    for statement in body:
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        yield match.group(1), match.group(2).strip(), pins


def internal_checks(netlists, out_path):
    """Task check_internal() with one test per control pin of every clock gate
    and SRAM instance, under every instance of its level."""
    partitions = {}
    levels = {}
    for level, path in netlists.items():
        _, modules = statements(path)
        levels[level] = modules[level]
    for cell, name, _ in instances(levels["mce_top"]):
        if cell in levels and cell != "mce_top":
            partitions.setdefault(cell, []).append(name)
    prefixes = {"mce_top": ["dut"]}
    for level, names in partitions.items():
        prefixes[level] = [f"dut.{name}" for name in sorted(names)]

    checks = []
    for level, body in levels.items():
        for cell, name, _ in instances(body):
            for pin in INTERNAL_PINS.get(cell, ()):
                for prefix in prefixes.get(level, []):
                    reference = f"{prefix}.{name} .{pin}" if name.startswith("\\") else f"{prefix}.{name}.{pin}"
                    label = f"{prefix[4:] or level}/{name.lstrip(chr(92))}.{pin}"
                    checks.append(f"    if ($isunknown({reference})) internal({len(checks)}, \"{label}\");")

    lines = ["// Written by scripts/xcheck/prepare.py from the netlists under test",
             f"  localparam int INTERNAL_PINS = {len(checks)};",
             "",
             "  task automatic check_internal();",
             *checks,
             "  endtask"]
    pathlib.Path(out_path).write_text("\n".join(lines) + "\n")
    return len(checks)


def apply_fault(fault_path, netlists, outputs, out_dir):
    """Copy of one netlist in which the register behind one output port takes
    its own output as data, so it keeps the unknown value it starts with."""
    settings = {}
    for line in pathlib.Path(fault_path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            key, value = line.split(None, 1)
            settings[key] = value.strip()
    level = settings["level"]
    port = settings["port"]
    text, modules = statements(netlists[level])
    body = modules[level]

    drivers = {}
    for cell, name, pins in instances(body):
        for pin, net in pins.items():
            if pin in outputs.get(cell, set()):
                drivers[net] = (cell, name, pins)
    for statement in body:
        match = ASSIGN.match(statement)
        if match:
            drivers[net_name(match.group(1))] = ("assign", None, {"A": net_name(match.group(2))})

    net = port
    path = [port]
    while True:
        if net not in drivers:
            sys.exit(f"xcheck fault: no driver found for net {net} (path {' <- '.join(path)})")
        cell, name, pins = drivers[net]
        if cell == "assign" or re.match(r"(BUF|INV|HB|CKINV)", cell):
            net = pins["A"]
            path.append(f"{cell} {name or ''}".strip())
            continue
        if re.match(r"(SDF|DFF)", cell):
            break
        sys.exit(f"xcheck fault: {port} is driven by {cell} {name}, not through buffers by a register")

    feedback = pins.get("QN") or pins.get("Q")
    data = pins["D"]
    header = re.compile(r"(\n\s*" + re.escape(cell) + r"\s+" + re.escape(name) + r"\s*\()")
    start = header.search(text)
    end = text.index(";", start.end())
    instance = text[start.start():end]
    edited = re.sub(r"\.D\(\s*" + re.escape(data) + r"\s*\)", f".D({feedback} )" if feedback.startswith("\\")
                    else f".D({feedback})", instance, count=1)
    if edited == instance:
        sys.exit(f"xcheck fault: pin D of {name} not found")
    out_path = pathlib.Path(out_dir) / f"{level}.fault.v"
    out_path.write_text(text[:start.start()] + edited + text[end:])
    print(f"xcheck fault: {level} {port} <- {' <- '.join(path[1:])} {cell} {name}: "
          f"D was {data}, now {feedback}")
    return level, str(out_path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="generated cell models")
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=PATH")
    parser.add_argument("--fault", help="fault case in tests/cases")
    parser.add_argument("--out", required=True, help="build folder")
    args = parser.parse_args()

    netlists = dict(item.split("=", 1) for item in args.netlist)
    for level, path in netlists.items():
        if not pathlib.Path(path).is_file():
            sys.exit(f"xcheck: netlist of {level} missing: {path}")
    if args.fault:
        level, path = apply_fault(args.fault, netlists, cell_outputs(args.cells), args.out)
        netlists[level] = path

    count = internal_checks(netlists, pathlib.Path(args.out) / "xcheck_internal.svh")
    pathlib.Path(args.out, "netlists.f").write_text("\n".join(netlists.values()) + "\n")
    print(f"xcheck: {count} clock gate and SRAM control pins listed")


if __name__ == "__main__":
    main()
