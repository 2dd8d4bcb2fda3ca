#!/usr/bin/env python3
"""Registers of the design that are still unknown in a value dump taken after reset."""
import argparse
import json
import re
import sys


def register_bits(design, top):
    """Named wire bits driven by a register's output, as {wire: set(bit offsets)}."""
    module = design["modules"][top]
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        offset = net.get("offset", 0)
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                index = offset + (width - 1 - position if net.get("upto") else position)
                names.setdefault(bit, []).append((name, index))
    registers = {}
    unnamed = 0
    for cell in module["cells"].values():
        if "dff" not in cell["type"] and "dlatch" not in cell["type"]:
            continue
        for bit in cell["connections"]["Q"]:
            if not isinstance(bit, int):
                continue
            if bit not in names:
                unnamed += 1
                continue
            name, index = min(names[bit], key=lambda entry: len(entry[0]))
            registers.setdefault(name, set()).add(index)
    return registers, unnamed


def read_dump(path, scope):
    """Variables below `scope` and their values in the dump's first value section."""
    variables = {}
    values = {}
    path_stack = []
    with open(path) as handle:
        words = handle.read().split()
    position = 0
    in_dump = False
    while position < len(words):
        word = words[position]
        if word == "$scope":
            path_stack.append(words[position + 2])
            position += 4
        elif word == "$upscope":
            path_stack.pop()
            position += 2
        elif word == "$var":
            end = words.index("$end", position)
            fields = words[position + 1:end]
            width, code, name = int(fields[1]), fields[2], fields[3]
            low = 0
            if len(fields) > 4 and fields[4].startswith("["):
                bounds = fields[4].strip("[]").split(":")
                low = min(int(bound) for bound in bounds)
            full = ".".join(path_stack + [name])
            variables[full] = (code, width, low)
            position = end + 1
        elif word == "$dumpvars":
            in_dump = True
            position += 1
        elif word.startswith("#") and in_dump:
            break
        elif word == "$end" and in_dump:
            break
        elif in_dump:
            if word[0] in "bBrR":
                values[words[position + 1]] = word[1:].lower()
                position += 2
            else:
                values[word[1:]] = word[0].lower()
                position += 1
        else:
            position += 1
    prefix = scope + "."
    return {name[len(prefix):]: entry for name, entry in variables.items() if name.startswith(prefix)}, values


def bit_value(value, width, index):
    """Bit `index` (from the least significant) of a dumped value, extended as the dump format says."""
    if len(value) < width:
        fill = value[0] if value[0] in "xz" else "0"
        value = fill * (width - len(value)) + value
    return value[width - 1 - index]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--registers", required=True, help="design with only its registers, as JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--list", help="write every unknown register here, one a line")
    args = parser.parse_args()

    with open(args.registers) as handle:
        registers, unnamed = register_bits(json.load(handle), args.top)
    variables, values = read_dump(args.dump, args.scope)
    if not registers or not values:
        sys.exit("no registers or no dumped values to compare")

    unknown = []
    missing = []
    total_bits = 0
    for name in sorted(registers):
        bits = registers[name]
        total_bits += len(bits)
        entry = variables.get(name)
        if entry is None or entry[0] not in values:
            missing.append(name)
            continue
        code, width, low = entry
        stuck = [index for index in sorted(bits) if bit_value(values[code], width, index - low) in "xz"]
        if stuck:
            unknown.append((name, len(stuck), len(bits)))

    print(f"registers: {len(registers)} ({total_bits} bits, {unnamed} more bits without a name)")
    for name in missing:
        print(f"not in the dump: {name}")

    # copies in generate loops and ports are counted together
    groups = {}
    for name, stuck, bits in unknown:
        pattern = re.sub(r"\[\d+\]", "[*]", re.sub(r"^u_port\d+\.", "u_port*.", name))
        count, stuck_sum, bit_sum = groups.get(pattern, (0, 0, 0))
        groups[pattern] = (count + 1, stuck_sum + stuck, bit_sum + bits)
    for pattern, (count, stuck, bits) in sorted(groups.items()):
        print(f"unknown after reset: {pattern} ({count} {'register' if count == 1 else 'registers'}, {stuck} of {bits} bits)")
    if args.list:
        with open(args.list, "w") as handle:
            handle.writelines(f"{name} {stuck}/{bits}\n" for name, stuck, bits in unknown)
    print(f"{len(unknown)} registers unknown after reset, {len(missing)} not found in the dump")
    if len(missing) * 10 > len(registers):
        sys.exit("too many registers are missing from the dump for the check to stand")


if __name__ == "__main__":
    main()
