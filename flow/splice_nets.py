#!/usr/bin/env python3
"""Put the routed nets of a metal-only revision into its edited DEF, every other line unchanged."""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"splice_nets: {message}")


def sections(lines):
    """Start and end line of each top-level section that has a count (NETS, VIAS, ...)."""
    found = {}
    name = None
    for number, line in enumerate(lines):
        match = re.match(r"^(NETS|SPECIALNETS|VIAS|COMPONENTS|PINS)\s+(\d+)\s*;", line)
        if match:
            name = match.group(1)
            found[name] = [number, None]
        elif name and line.startswith(f"END {name}"):
            found[name][1] = number
            name = None
    return found


def entries(lines, start, end):
    """Entries of a section by name, each as its list of lines."""
    result = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            if current is not None:
                fail(f"entry {current[0]} does not end with ;")
            name = line.split()[1]
            current = (name, [line])
        elif current is not None:
            current[1].append(line)
        elif line.strip():
            fail(f"line outside an entry: {line.strip()}")
        if current is not None and current[1][-1].rstrip().endswith(";"):
            result[current[0]] = current[1]
            order.append(current[0])
            current = None
    if current is not None:
        fail(f"entry {current[0]} does not end with ;")
    return result, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True, help="DEF of the edit, touched nets without wires")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as source:
        touched = [line.strip() for line in source if line.strip()]
    with open(arguments.edited) as source:
        edited = source.readlines()
    with open(arguments.routed) as source:
        routed = source.readlines()
    edited_sections = sections(edited)
    routed_sections = sections(routed)
    for name in ("NETS",):
        for label, found in (("edited", edited_sections), ("routed", routed_sections)):
            if name not in found or found[name][1] is None:
                fail(f"the {label} DEF has no complete {name} section")

    edited_nets, edited_order = entries(edited, *edited_sections["NETS"])
    routed_nets, _ = entries(routed, *routed_sections["NETS"])
    missing = [name for name in touched if name not in routed_nets]
    if missing:
        fail(f"{len(missing)} touched nets are not routed: {' '.join(missing[:8])}")
    unrouted = [name for name in touched if not any("ROUTED" in line for line in routed_nets[name])]
    extra = [name for name in routed_nets if name not in set(touched)
             and any("ROUTED" in line for line in routed_nets[name])]

    # Vias that the router made and the edited DEF lacks
    new_vias = []
    if "VIAS" in routed_sections:
        routed_vias, routed_via_order = entries(routed, *routed_sections["VIAS"])
        edited_vias = {}
        if "VIAS" in edited_sections:
            edited_vias, _ = entries(edited, *edited_sections["VIAS"])
        new_vias = [routed_vias[name] for name in routed_via_order if name not in edited_vias]
        changed = [name for name in routed_via_order if name in edited_vias and routed_vias[name] != edited_vias[name]]
        if changed:
            fail(f"vias defined differently in the two DEFs: {' '.join(changed[:8])}")

    output = []
    start, end = edited_sections["NETS"]
    via_start = edited_sections.get("VIAS", [None, None])
    for number, line in enumerate(edited[:start]):
        if new_vias and number == via_start[0]:
            count = int(re.match(r"^VIAS\s+(\d+)", line).group(1))
            output.append(f"VIAS {count + len(new_vias)} ;\n")
            continue
        if new_vias and number == via_start[1]:
            for entry in new_vias:
                output.extend(entry)
        output.append(line)
    if new_vias and via_start[0] is None:
        fail("the router made vias and the edited DEF has no VIAS section")
    output.append(edited[start])
    replaced = 0
    for name in edited_order:
        if name in routed_nets and (name in set(touched) or any("ROUTED" in line for line in routed_nets[name])):
            output.extend(routed_nets[name])
            replaced += 1
        else:
            output.extend(edited_nets[name])
    new_names = [name for name in touched if name not in edited_nets]
    if new_names:
        fail(f"{len(new_names)} touched nets are missing from the edited DEF: {' '.join(new_names[:8])}")
    output.extend(edited[end:])
    with open(arguments.output, "w") as target:
        target.writelines(output)
    print(f"splice_nets: {replaced} nets spliced, {len(touched)} of them touched and {len(extra)} moved by the"
          f" router, {len(new_vias)} vias added, {len(unrouted)} touched nets without wires ({' '.join(unrouted[:8])})")


if __name__ == "__main__":
    main()
