#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"not a metal layer: {name}")
    return int(match.group(1))


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(\{.*\}|\S+)", line)
            if not match:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            value = match.group(2)
            if value.startswith("{"):
                settings[match.group(1)] = value[1:-1].split()
            else:
                settings[match.group(1)] = value
    return settings


def matches(name, patterns):
    patterns = [patterns] if isinstance(patterns, str) else patterns
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": None, "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] in macro["pins"]:
                    pin = None
    return macros


def pin_transform(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orientation]


def unescape(name):
    return name.replace("\\", "")


def def_statements(text, section):
    start = re.search(rf"^{section} \d+ ;", text, re.M)
    if not start:
        return []
    end = text.index(f"END {section}", start.end())
    body = text[start.end():end]
    return [statement.strip() for statement in body.split(";") if statement.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    known = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
             "VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "PROPERTYDEFINITIONS",
             "NONDEFAULTRULES", "REGIONS", "GROUPS", "END", "HISTORY", "TECHNOLOGY", "COMPONENTMASKSHIFT"}
    sections = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "PROPERTYDEFINITIONS",
                "NONDEFAULTRULES", "REGIONS", "GROUPS"}
    inside = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if inside:
            if words[:2] == ["END", inside]:
                inside = None
            continue
        if words[0] in sections:
            inside = words[0]
        elif words[0] not in known:
            raise ValueError(f"{path}:{number}: unknown statement {words[0]}")
    design = {"name": re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)}
    design["dbu"] = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design["die"] = tuple(int(value) for value in die.groups())
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        design["rows"].append((int(x), int(y), int(x) + int(count) * int(step)))
    design["tracks"] = set(re.findall(r"^TRACKS [XY] -?\d+ DO \d+ STEP \d+ LAYER (\S+) ;", text, re.M))
    design["components"] = {}
    for statement in def_statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "orientation": place.group(4) if place else None,
        }
    design["pins"] = {}
    for statement in def_statements(text, "PINS"):
        name = unescape(statement.split()[1])
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        box = None
        if place and layers:
            x, y = int(place.group(2)), int(place.group(3))
            corners = [pin_transform(int(a), int(b), place.group(4)) for a, b in
                       ((layers[0][1], layers[0][2]), (layers[0][3], layers[0][4]))]
            box = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                   x + max(c[0] for c in corners), y + max(c[1] for c in corners))
        special = "+ SPECIAL" in statement
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else None,
            "layers": [layer for layer, *_ in layers],
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "box": box,
            "special": special,
        }
    design["blockages"] = []
    for statement in def_statements(text, "BLOCKAGES"):
        match = re.match(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if match:
            soft = "+ SOFT" in match.group(1) or "+ PARTIAL" in match.group(1)
            design["blockages"].append((tuple(int(value) for value in match.groups()[1:]), soft))
    design["special_layers"] = set()
    for statement in def_statements(text, "SPECIALNETS"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+) ", statement))
    design["nets"] = {}
    design["wire_layers"] = set()
    for statement in def_statements(text, "NETS"):
        name = unescape(statement.split()[1])
        head = statement.split("+")[0]
        terminals = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        design["nets"][name] = terminals
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+) ", statement))
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def record(self, name, problems):
        if problems:
            self.failures += 1
            print(f"FAIL {name}: {len(problems)} problem(s)")
            for problem in problems[:12]:
                print(f"     {problem}")
            if len(problems) > 12:
                print(f"     and {len(problems) - 12} more")
        else:
            print(f"PASS {name}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def component_box(component, macros, dbu):
    width, height = macros[component["master"]]["size"]
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to its floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", help="default: flow/settings_DESIGN.tcl")
    parser.add_argument("--limits", help="default: signoff/DESIGN.limits.toml")
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    design = read_def(arguments.def_file)
    settings = read_settings(arguments.settings or os.path.join(root, "flow", f"settings_{design['name']}.tcl"))
    with open(arguments.limits or os.path.join(root, "signoff", f"{design['name']}.limits.toml"), "rb") as handle:
        limits = tomllib.load(handle)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [path for path in glob.glob(os.path.join(platform, "*.lef")) if "tech" not in os.path.basename(path)]
    lefs += [os.path.join(root, path) for path in settings.get("block_lefs", [])]
    macros = read_lefs(lefs)
    missing = sorted({c["master"] for c in design["components"].values()} - set(macros))
    if missing:
        raise ValueError(f"no LEF for {missing}")

    dbu = design["dbu"]
    checker = Checker()
    die = design["die"]
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu

    # die and aspect ratio
    problems = []
    if abs(die_width - float(settings["die_width"])) > 1 / dbu or abs(die_height - float(settings["die_height"])) > 1 / dbu:
        problems.append(f"die {die_width} x {die_height} um, settings {settings['die_width']} x {settings['die_height']}")
    long_side, short_side = (float(side) for side in settings["aspect_ratio"].split(":"))
    if abs(die_width / die_height / (long_side / short_side) - 1) > 0.02:
        problems.append(f"aspect {die_width / die_height:.3f}, wanted {settings['aspect_ratio']}")
    checker.record("die", problems)

    # utilization of cells, taps and macros over the rows' core
    unplaced = [name for name, c in design["components"].items() if c["location"] is None]
    area = 0.0
    for component in design["components"].values():
        width, height = macros[component["master"]]["size"]
        area += width * height
    utilization = 100 * area / (die_width * die_height)
    target = float(settings["utilization_target"])
    problems = [f"{name} is not placed" for name in unplaced]
    if abs(utilization - target) > float(settings["utilization_tolerance"]):
        problems.append(f"utilization {utilization:.1f}%, target {target:.0f}% +- {settings['utilization_tolerance']}")
    checker.record(f"utilization {utilization:.1f}%", problems)

    # macros
    srams = {name: c for name, c in design["components"].items() if c["master"] == settings["sram_master"]}
    columns = {"west": [], "east": []}
    problems = []
    for name, component in sorted(srams.items()):
        box = component_box(component, macros, dbu)
        orientation = ORIENTATIONS[component["orientation"]]
        if matches(name, settings["sram_west_column"]):
            columns["west"].append(box)
            if orientation != "MY" or box[0] != die[0]:
                problems.append(f"{name}: {orientation} at x {box[0] / dbu}, wanted MY at the west edge (pins east)")
        elif matches(name, settings["sram_east_column"]):
            columns["east"].append(box)
            if orientation != "R0" or box[2] != die[2]:
                problems.append(f"{name}: {orientation} ending at x {box[2] / dbu}, wanted R0 at the east edge (pins west)")
        else:
            problems.append(f"{name} belongs to no column")
    for side, boxes in columns.items():
        if len(boxes) != 2:
            problems.append(f"{side} column holds {len(boxes)} SRAMs, wanted 2")
            continue
        boxes.sort(key=lambda box: box[1])
        if boxes[1][3] != die[3]:
            problems.append(f"{side} column ends {(die[3] - boxes[1][3]) / dbu} um below the engine edge")
        if boxes[0][3] != boxes[1][1]:
            problems.append(f"{side} column SRAMs do not abut")
    checker.record("macros", problems)

    # keep-outs: strips under the columns, halos beside them
    problems = []
    halo_x = round(float(settings["macro_halo_x"]) * dbu)
    strips = []
    for side, boxes in columns.items():
        if len(boxes) != 2:
            continue
        bottom = min(box[1] for box in boxes)
        if side == "west":
            strips.append((die[0], die[1], boxes[0][2] + halo_x, bottom))
        else:
            strips.append((boxes[0][0] - halo_x, die[1], die[2], bottom))
    for strip in strips:
        if not any(covers(box, strip) and not soft for box, soft in design["blockages"]):
            problems.append(f"no hard placement blockage covers the strip {[value / dbu for value in strip]}")
        for x, y, end in design["rows"]:
            if overlaps((x, y, end, y + 1), strip):
                problems.append(f"a row at y {y / dbu} reaches into the strip {[value / dbu for value in strip]}")
                break
    halos = [(box[0] - halo_x, box[1], box[2] + halo_x, box[3]) for boxes in columns.values() for box in boxes]
    for name, component in design["components"].items():
        if component["master"] == settings["sram_master"] or component["location"] is None:
            continue
        box = component_box(component, macros, dbu)
        for area_box in strips + halos:
            if overlaps(box, area_box):
                problems.append(f"{name} lies in a keep-out at {box[0] / dbu}, {box[1] / dbu}")
                break
    checker.record("keep-outs", problems)

    # pin sides and layers
    problems = []
    edges = {"top": settings["engine_edge"], "bottom": settings["crossbar_edge"], "right": settings["ring_edge"]}
    groups = [(settings["engine_edge"], settings["engine_ports"]), (settings["crossbar_edge"], settings["crossbar_ports"]),
              (settings["ring_edge"], settings["ring_ports"])]
    west_end = max((box[2] for box in columns["west"]), default=die[0]) + halo_x
    east_start = min((box[0] for box in columns["east"]), default=die[2]) - halo_x
    column_bottom = min((box[1] for boxes in columns.values() for box in boxes), default=die[3])
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        if pin["location"] is None:
            problems.append(f"{name} has no pin")
            continue
        x, y = pin["location"]
        box = pin["box"]
        side = {box[0] <= die[0]: "left", box[2] >= die[2]: "right", box[1] <= die[1]: "bottom",
                box[3] >= die[3]: "top"}.get(True)
        wanted = [edge for edge, patterns in groups if matches(name.split("[")[0], patterns)]
        if len(wanted) != 1:
            problems.append(f"{name} belongs to {len(wanted)} pin groups")
            continue
        if side != wanted[0]:
            problems.append(f"{name} on the {side} edge, wanted {wanted[0]}")
        layer = settings["pin_layer_horizontal_edge"] if side in ("top", "bottom") else settings["pin_layer_vertical_edge"]
        if pin["layers"] != [layer]:
            problems.append(f"{name} on {pin['layers']}, wanted {layer}")
        if wanted[0] == settings["engine_edge"] and not west_end <= x <= east_start:
            problems.append(f"{name} at x {x / dbu} lies over an SRAM column")
        if wanted[0] == settings["ring_edge"] and y >= column_bottom:
            problems.append(f"{name} at y {y / dbu} lies beside the east column, not at the crossbar end")
    checker.record("pin sides", problems)

    # routing layers against the limits
    problems = []
    low, high = (layer_number(layer) for layer in settings["signal_layers"])
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    if high != layer_number(top_layer):
        problems.append(f"signal layers end at M{high}, the limit is {top_layer}")
    if layer_number(settings["supply_pin_layer"]) != layer_number(top_supply):
        problems.append(f"supply pins on {settings['supply_pin_layer']}, the limit is {top_supply}")
    for layer in design["wire_layers"]:
        if layer_number(layer) > high:
            problems.append(f"signal wires on {layer}")
    for layer in design["special_layers"]:
        if layer_number(layer) > layer_number(top_supply):
            problems.append(f"supply wires on {layer}")
    for name, pin in design["pins"].items():
        for layer in pin["layers"]:
            limit = layer_number(top_supply) if pin["special"] else high
            if layer_number(layer) > limit:
                problems.append(f"pin {name} on {layer}")
    for number in range(low, high + 1):
        if f"M{number}" not in design["tracks"]:
            problems.append(f"M{number} has no tracks")
    checker.record("routing layers", problems)

    # scan chains
    problems = []
    components = design["components"]
    loads, drivers, port_nets = {}, {}, {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                port_nets.setdefault(pin, []).append(net)
            elif macros[components[inst]["master"]]["pins"][pin]["direction"] == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    input_ports = {name for name, pin in design["pins"].items() if pin["direction"] == "INPUT"}
    net_of = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            net_of[(inst, pin)] = net

    def is_repeater(inst):
        master = components[inst]["master"]
        return master.startswith(("BUF", "INV", "HB"))

    def repeater_output(inst):
        pins = macros[components[inst]["master"]]["pins"]
        return next(pin for pin, info in pins.items() if info["direction"] == "OUTPUT")

    def is_scan_flop(inst):
        return components[inst]["master"].startswith("SDF")

    def clock_root(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for inst, pin in design["nets"][net] if inst == "PIN" and pin in input_ports]
            if ports:
                return ports[0]
            if net not in drivers:
                return None
            inst, pin = drivers[net]
            master = components[inst]["master"]
            if master.startswith("ICG"):
                net = net_of.get((inst, "CLK"))
            elif is_repeater(inst) or master.startswith("CKINV"):
                net = net_of.get((inst, "A"))
            else:
                return f"{inst}/{pin}"
        return None

    def scan_successors(net):
        found, frontier, seen = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI" and is_scan_flop(inst):
                    found.append((inst, pin))
                elif is_repeater(inst) and (inst, pin) in loads.get(current, []):
                    following = net_of.get((inst, repeater_output(inst)))
                    if following:
                        frontier.append(following)
        return found

    flops = {name for name in components if is_scan_flop(name)}
    plain = sorted(name for name, c in components.items()
                   if re.match(r"(DFF|DLL|DHL)", c["master"]))
    problems += [f"{name} is not a scan flop" for name in plain]
    chained = set()
    chain_lengths = {}
    core_bits = [int(bit) for bit in settings["scan_core_bits"]]
    ring_bits = [int(bit) for bit in settings["scan_ring_bits"]]
    for bit in core_bits + ring_bits:
        wanted_clock = settings["scan_core_clock"] if bit in core_bits else settings["scan_ring_clock"]
        nets = port_nets.get(f"scan_in[{bit}]", [])
        if not nets:
            problems.append(f"scan_in[{bit}] drives nothing")
            continue
        current, length, last = nets[0], 0, None
        while True:
            successors = scan_successors(current)
            if len(successors) != 1:
                problems.append(f"chain {bit}: {len(successors)} scan successors after {last or f'scan_in[{bit}]'}")
                break
            inst, pin = successors[0]
            if inst == "PIN":
                if pin != f"scan_out[{bit}]":
                    problems.append(f"chain {bit} ends at {pin}")
                break
            if inst in chained:
                problems.append(f"chain {bit}: {inst} is in a chain already")
                break
            chained.add(inst)
            root = clock_root(inst)
            if root != wanted_clock:
                problems.append(f"chain {bit}: {inst} is clocked from {root}, the chain from {wanted_clock}")
            length += 1
            last = inst
            current = net_of.get((inst, "QN"))
        if last and matches(last, settings["scan_sync_first_stage"]):
            problems.append(f"chain {bit} ends on the synchronizer first stage {last}")
        chain_lengths[bit] = length
    for name in sorted(flops - chained):
        problems.append(f"{name} is in no chain")
    core_lengths = [chain_lengths[bit] for bit in core_bits if bit in chain_lengths]
    if core_lengths and max(core_lengths) > 1.05 * min(core_lengths) + 1:
        problems.append(f"core chains are unbalanced: {core_lengths}")
    checker.record(f"scan chains {chain_lengths}", problems)

    # scan enable tree
    problems = []
    enable_nets = set(port_nets.get("scan_en", []))
    frontier = list(enable_nets)
    while frontier:
        net = frontier.pop()
        for inst, pin in loads.get(net, []):
            if is_repeater(inst):
                following = net_of.get((inst, repeater_output(inst)))
                if following and following not in enable_nets:
                    enable_nets.add(following)
                    frontier.append(following)
    for name in sorted(flops):
        if net_of.get((name, "SE")) not in enable_nets:
            problems.append(f"{name}/SE is not driven from scan_en")
    fanout = int(settings["scan_enable_fanout"])
    for net in sorted(enable_nets):
        count = len(loads.get(net, []))
        if count > fanout:
            problems.append(f"scan enable net {net} drives {count} pins, more than {fanout}")
    checker.record(f"scan enable tree ({len(enable_nets)} nets)", problems)

    print(f"{'FAIL' if checker.failures else 'PASS'} {design['name']} floorplan and scan: {checker.failures} check(s) failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL the check could not run: {error}")
        sys.exit(2)
