#!/usr/bin/env python3
"""DEF edits that route an ECO's nets around a routed layout held as it is."""
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"eco_held_nets: {message}", file=sys.stderr)
    sys.exit(1)


def layer_widths(lef):
    """Default wire widths of the routing layers, in DEF units (1000 a micron)."""
    widths, layer = {}, None
    for line in Path(lef).read_text().splitlines():
        match = re.match(r"^LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"^\s+WIDTH\s+([0-9.]+)\s*;", line)
        if match and layer and layer not in widths:
            widths[layer] = round(float(match.group(1)) * 1000)
        if re.match(r"^END\s", line):
            layer = None
    return widths


def sections(lines):
    """Start and end line of each DEF section that the edits need."""
    found = {}
    for number, line in enumerate(lines):
        for name in ("UNITS", "NONDEFAULTRULES", "BLOCKAGES", "SPECIALNETS", "NETS"):
            if line.startswith(f"{name} ") and name not in found:
                found[name] = [number, None]
            if line.startswith(f"END {name}") and name in found:
                found[name][1] = number
    for name in ("SPECIALNETS", "NETS"):
        if name not in found or found[name][1] is None:
            fail(f"no {name} section")
    if not re.match(r"^UNITS DISTANCE MICRONS 1000 ;", lines[found["UNITS"][0]]):
        fail(f"DEF units are not 1000 a micron: {lines[found['UNITS'][0]]}")
    return found


def rule_widths(lines, section):
    """Wire widths of each non-default rule, by layer."""
    rules, rule = {}, None
    if section is None:
        return rules
    for line in lines[section[0] + 1:section[1]]:
        match = re.match(r"^\s+-\s+(\S+)", line)
        if match:
            rule = rules.setdefault(match.group(1), {})
            continue
        match = re.match(r"^\s+\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", line)
        if match and rule is not None:
            rule[match.group(1)] = int(match.group(2))
    return rules


def statements(lines, start, end):
    """The net statements of a section, each as its lines."""
    statement = []
    for line in lines[start + 1:end]:
        if not statement and not line.strip():
            continue
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield statement
            statement = []
    if statement:
        fail(f"unterminated statement: {statement[0].strip()}")


def net_name(statement):
    match = re.match(r"^\s+-\s+(\S+)", statement[0])
    if not match:
        fail(f"unparsed net statement: {statement[0].strip()}")
    return match.group(1)


def parts(statement):
    """Connections, then each '+' part of a net statement, as token lists."""
    tokens = " ".join(statement).split()
    if tokens[0] != "-" or tokens[-1] != ";":
        fail(f"unparsed net statement: {' '.join(tokens[:6])}")
    found, current = [], []
    for token in tokens[2:-1]:
        if token == "+":
            found.append(current)
            current = []
        else:
            current.append(token)
    found.append(current)
    return found


def paths(tokens):
    """Paths of a regular wiring: layer, taper flag and elements (point, via, rect), '*' resolved."""
    found, path, position, last = [], None, 0, None
    while position < len(tokens):
        token = tokens[position]
        if token == "NEW" or path is None:
            if token == "NEW":
                position += 1
            path = {"layer": tokens[position], "taper": False, "elements": []}
            found.append(path)
            position += 1
            continue
        if token == "TAPER":
            path["taper"] = True
            position += 1
        elif token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            if len(values) not in (2, 3):
                fail(f"unparsed point ( {' '.join(values)} )")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            path["elements"].append(("point", x, y) + ((int(values[2]),) if len(values) == 3 else ()))
            position = end + 1
        elif token == "RECT":
            if tokens[position + 1] != "(" or tokens[position + 6] != ")":
                fail("unparsed RECT")
            path["elements"].append(("rect",) + tuple(int(value) for value in tokens[position + 2:position + 6]))
            position += 7
        elif token in ("TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
            fail(f"{token} in a wiring is not handled")
        else:
            path["elements"].append(("via", token))
            position += 1
    return found


def special_wiring(name, wiring, widths, rule):
    """A regular wiring as special wires: each wire with its width and ends, vias and patches apart."""
    routed, rects = [], []
    for path in paths(wiring):
        layer = path["layer"]
        width = widths.get(layer) if path["taper"] or rule is None else rule.get(layer, widths.get(layer))
        if width is None:
            fail(f"net {name}: no width for layer {layer}")
        points, last = [], None
        for element in path["elements"]:
            if element[0] == "point":
                points.append(element[1:])
                last = element[1:3]
            elif element[0] == "via":
                if last is None:
                    fail(f"net {name}: via without a point")
                routed.append(f"{layer} 0 ( {last[0]} {last[1]} ) {element[1]}")
            else:
                if last is None:
                    fail(f"net {name}: patch without a point")
                x1, y1, x2, y2 = element[1:]
                rects.append(f"RECT {layer} ( {last[0] + x1} {last[1] + y1} ) ( {last[0] + x2} {last[1] + y2} )")
        if len(points) >= 2:
            # A regular wire reaches half its width past each end unless the point says otherwise.
            ends = " ".join(f"( {p[0]} {p[1]} {p[2] if len(p) == 3 else width // 2} )" for p in points)
            routed.append(f"{layer} {width} {ends}")
    return routed, rects


def hold(arguments):
    lines = Path(arguments.def_in).read_text().splitlines()
    found = sections(lines)
    widths = layer_widths(arguments.lef)
    rules = rule_widths(lines, found.get("NONDEFAULTRULES"))
    routed_nets = set(Path(arguments.nets).read_text().split())
    released = set(Path(arguments.release).read_text().split()) if arguments.release else set()

    # guides of the nets to route, binned, when held nets far from them are left out or released
    guide_bins, bin_size = {}, 5000
    reach = max(value for value in (arguments.near, arguments.release_near, -1) if value is not None)
    if reach >= 0:
        name = None
        for line in Path(arguments.guides).read_text().splitlines():
            fields = line.split()
            if name is None:
                name = line.strip()
            elif fields == [")"]:
                name = None
            elif len(fields) == 5:
                if name not in routed_nets and name not in released:
                    continue
                box = tuple(int(value) for value in fields[:4])
                for bin_x in range((box[0] - reach) // bin_size, (box[2] + reach) // bin_size + 1):
                    for bin_y in range((box[1] - reach) // bin_size, (box[3] + reach) // bin_size + 1):
                        guide_bins.setdefault((bin_x, bin_y), []).append(box)
            elif fields != ["("]:
                fail(f"unparsed guide line: {line}")

    def near_guides(wiring, distance):
        for part in wiring:
            for path in paths(part[1:]):
                points = [element[1:3] for element in path["elements"] if element[0] == "point"]
                for start, end in zip(points, points[1:] or points):
                    box = (min(start[0], end[0]) - distance, min(start[1], end[1]) - distance,
                           max(start[0], end[0]) + distance, max(start[1], end[1]) + distance)
                    for bin_x in range(box[0] // bin_size, box[2] // bin_size + 1):
                        for bin_y in range(box[1] // bin_size, box[3] // bin_size + 1):
                            for guide in guide_bins.get((bin_x, bin_y), ()):
                                if box[0] <= guide[2] and box[2] >= guide[0] and box[1] <= guide[3] and box[3] >= guide[1]:
                                    return True
        return False

    # Held nets with wires within the distance of the guides are released to the router, since it
    # checks the corner rule only between its own nets.
    near_released = set()
    if arguments.release_near is not None:
        for statement in statements(lines, *found["NETS"]):
            name = net_name(statement)
            if name in routed_nets or name in released:
                continue
            wiring = [part for part in parts(statement)[1:] if part and part[0] in ("ROUTED", "FIXED", "COVER")]
            if wiring and near_guides(wiring, arguments.release_near):
                near_released.add(name)
        released = released | near_released

    kept, held, names, stripped, dropped = [], [], set(), 0, 0
    for statement in statements(lines, *found["NETS"]):
        name = net_name(statement)
        names.add(name)
        net_parts = parts(statement)
        wiring = [part for part in net_parts[1:] if part and part[0] in ("ROUTED", "FIXED", "COVER")]
        if arguments.near is not None and wiring and name not in routed_nets and name not in released \
                and not near_guides(wiring, arguments.near):
            # far from every guide of the nets to route, so the router would never meet it
            dropped += 1
            continue
        if name in routed_nets and arguments.strip and wiring:
            # a net to route again loses its wiring, so that the router routes it from its guides
            rest = [part for part in net_parts[1:] if not (part and part[0] in ("ROUTED", "FIXED", "COVER"))]
            text = f"    - {name} {' '.join(net_parts[0])}" + "".join(f" + {' '.join(part)}" for part in rest)
            kept.append([text + " ;"])
            stripped += 1
            continue
        if name in routed_nets or name in released or not wiring:
            kept.append(statement)
            continue
        rule = None
        other = []
        for part in net_parts[1:]:
            if part and part[0] == "NONDEFAULTRULE":
                rule = rules.get(part[1])
                if rule is None:
                    fail(f"net {name}: unknown rule {part[1]}")
            elif part and part[0] in ("USE", "SOURCE", "WEIGHT"):
                other.append(" ".join(part))
        special, rects = [], []
        for part in wiring:
            routed, patches = special_wiring(name, part[1:], widths, rule)
            special += routed
            rects += patches
        text = f"    - {name} {' '.join(net_parts[0])}"
        text += "".join(f" + {item}" for item in other)
        if special:
            text += "\n      + ROUTED " + "\n      NEW ".join(special)
        text += "".join(f"\n      + {rect}" for rect in rects)
        held.append(text + " ;")
    missing = routed_nets - names
    if missing:
        fail(f"nets to route are missing from the DEF: {' '.join(sorted(missing)[:5])}")

    # routing blockages that stand in for rules the router does not check against held wires
    blockages = []
    if arguments.blockages:
        for line in Path(arguments.blockages).read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5 or not all(re.fullmatch(r"-?\d+", value) for value in fields[1:]):
                fail(f"unparsed blockage: {line}")
            blockages.append(f"    - LAYER {fields[0]} RECT ( {fields[1]} {fields[2]} ) ( {fields[3]} {fields[4]} ) ;")
    head = lines[:found["SPECIALNETS"][0]]
    if blockages:
        section = found.get("BLOCKAGES")
        if section and section[1] is not None:
            count = int(re.match(r"^BLOCKAGES\s+(\d+)", lines[section[0]]).group(1))
            head = (lines[:section[0]] + [f"BLOCKAGES {count + len(blockages)} ;"] + lines[section[0] + 1:section[1]]
                    + blockages + lines[section[1]:found["SPECIALNETS"][0]])
        else:
            head = head + [f"BLOCKAGES {len(blockages)} ;"] + blockages + ["END BLOCKAGES"]

    start, end = found["SPECIALNETS"]
    count = int(re.match(r"^SPECIALNETS\s+(\d+)", lines[start]).group(1))
    out = head + [f"SPECIALNETS {count + len(held)} ;"] + lines[start + 1:end] + held + [lines[end]]
    net_start, net_end = found["NETS"]
    out += lines[end + 1:net_start] + [f"NETS {len(kept)} ;"]
    for statement in kept:
        out += statement
    out += lines[net_end:]
    Path(arguments.out).write_text("\n".join(out) + "\n")

    # guides of the nets to route only
    guides, keep, name = [], False, None
    for line in Path(arguments.guides).read_text().splitlines():
        if name is None:
            name = line.strip()
            keep = name in routed_nets or name in released
        if keep:
            guides.append(line)
        if line.strip() == ")":
            name = None
    Path(arguments.guides_out).write_text("\n".join(guides) + "\n")
    print(f"eco_held_nets: {len(held)} nets held as special wires, {len(kept)} left as nets, "
          f"{len(routed_nets)} of them to route ({stripped} without their wiring), "
          f"{len(released)} released to the router ({len(near_released)} near the guides), {len(blockages)} routing blockages"
          + (f", {dropped} routed nets farther than {arguments.near} from their guides left out" if arguments.near is not None else ""))


def wiring_paths(statement):
    found = []
    for part in parts(statement)[1:]:
        if part and part[0] == "ROUTED":
            found += paths(part[1:])
    return found


def path_key(path):
    return (path["layer"], path["taper"], tuple(path["elements"]))


# A net released to the router (one in a short with an ECO net, say) comes back only if the
# router changed it.
def routes(arguments):
    lines = Path(arguments.def_in).read_text().splitlines()
    found = sections(lines)
    routed_nets = set(Path(arguments.nets).read_text().split())
    released = set(Path(arguments.release).read_text().split()) if arguments.release else set()

    original = {}
    if released:
        original_lines = Path(arguments.original).read_text().splitlines()
        original_found = sections(original_lines)
        for statement in statements(original_lines, *original_found["NETS"]):
            name = net_name(statement)
            if name in released:
                original[name] = sorted(path_key(path) for path in wiring_paths(statement))

    out = ["# Generated by flow/lib/eco_held_nets.py from " + arguments.def_in, "set eco_routes {"]
    done, unchanged = set(), set()
    for statement in statements(lines, *found["NETS"]):
        name = net_name(statement)
        if name not in routed_nets and name not in released:
            continue
        net_paths = wiring_paths(statement)
        if not net_paths:
            fail(f"net {name} has no wiring in {arguments.def_in}")
        done.add(name)
        if name in released and sorted(path_key(path) for path in net_paths) == original.get(name):
            unchanged.add(name)
            continue
        items = []
        for path in net_paths:
            elements = " ".join("{" + " ".join(str(value) for value in element) + "}" for element in path["elements"])
            items.append(f"{{{path['layer']} {int(path['taper'])} {{{elements}}}}}")
        out.append(f"  {{{name}}} {{\n    " + "\n    ".join(items) + "\n  }")
    missing = (routed_nets | released) - done
    if missing:
        fail(f"nets missing from {arguments.def_in}: {' '.join(sorted(missing)[:5])}")
    out.append("}")
    Path(arguments.out).write_text("\n".join(out) + "\n")
    print(f"eco_held_nets: wiring of {len(done) - len(unchanged)} nets, "
          f"{len(unchanged)} released nets left as they were")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold", help="every routed net not to route becomes a special net with fixed wires")
    command.add_argument("--def", dest="def_in", required=True)
    command.add_argument("--lef", required=True, help="technology LEF, for the layers' wire widths")
    command.add_argument("--nets", required=True, help="names of the nets to route, one a line")
    command.add_argument("--guides", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--guides-out", required=True)
    command.add_argument("--release", help="names of routed nets that the router may change, one a line")
    command.add_argument("--strip", action="store_true", help="the nets to route lose their wiring")
    command.add_argument("--release-near", type=int, help="release held nets with a wire within this of the guides, in DEF units")
    command.add_argument("--near", type=int, help="leave out routed nets with no wire within this of the guides, in DEF units")
    command.add_argument("--blockages", help="routing blockages, one a line: LAYER XL YL XH YH in DEF units")
    command = commands.add_parser("routes", help="the routed nets' wiring as a Tcl list for the wire encoder")
    command.add_argument("--def", dest="def_in", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--release")
    command.add_argument("--original", help="DEF of the nets' wiring before the router")
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"hold": hold, "routes": routes}[arguments.command](arguments)


if __name__ == "__main__":
    main()
