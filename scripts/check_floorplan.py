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
            if value.startswith("{{"):
                settings[match.group(1)] = re.findall(r"\{([^{}]*)\}", value[1:-1])
            elif value.startswith("{"):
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
                elif words[0] == "RECT" and pin is not None and "rect" not in pin:
                    pin["rect"] = tuple(float(value) for value in words[1:5])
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


def pin_centre(component, pin, macros, dbu):
    width, height = macros[component["master"]]["size"]
    left, bottom, right, top = macros[component["master"]]["pins"][pin]["rect"]
    x, y = (left + right) / 2, (bottom + top) / 2
    orientation = component["orientation"]
    if orientation in ("FN", "S"):
        x = width - x
    if orientation in ("FS", "S"):
        y = height - y
    return component["location"][0] + round(x * dbu), component["location"][1] + round(y * dbu)


def pin_side(pin, die):
    box = pin["box"]
    return {box[0] <= die[0]: "left", box[2] >= die[2]: "right", box[1] <= die[1]: "bottom",
            box[3] >= die[3]: "top"}.get(True)


def check_die(design, settings, checker):
    dbu, die = design["dbu"], design["die"]
    width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    problems = []
    if abs(width - float(settings["die_width"])) > 1 / dbu or abs(height - float(settings["die_height"])) > 1 / dbu:
        problems.append(f"die {width} x {height} um, settings {settings['die_width']} x {settings['die_height']}")
    long_side, short_side = (float(side) for side in settings["aspect_ratio"].split(":"))
    if abs(width / height / (long_side / short_side) - 1) > 0.02:
        problems.append(f"aspect {width / height:.3f}, wanted {settings['aspect_ratio']}")
    checker.record("die", problems)


def check_utilization(design, settings, macros, checker):
    dbu, die = design["dbu"], design["die"]
    problems = [f"{name} is not placed" for name, c in design["components"].items() if c["location"] is None]
    area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in design["components"].values())
    utilization = 100 * area * dbu * dbu / ((die[2] - die[0]) * (die[3] - die[1]))
    target = float(settings["utilization_target"])
    if abs(utilization - target) > float(settings["utilization_tolerance"]):
        problems.append(f"utilization {utilization:.1f}%, target {target:.0f}% +- {settings['utilization_tolerance']}")
    checker.record(f"utilization {utilization:.1f}%", problems)


def check_keep_out_areas(design, macros, areas, exempt, checker, name, allowed=None):
    """Without allowed cells, areas lie under a hard placement blockage and hold no row and no cell. With them, a
    soft blockage serves, rows may stand there, and only cells that allowed(name, master) admits."""
    dbu = design["dbu"]
    problems = []
    for area in areas:
        if not any(covers(box, area) and (allowed is not None or not soft) for box, soft in design["blockages"]):
            problems.append(f"no {'' if allowed is not None else 'hard '}placement blockage covers {[value / dbu for value in area]}")
        if allowed is not None:
            continue
        for x, y, end in design["rows"]:
            if overlaps((x, y, end, y + 1), area):
                problems.append(f"a row at y {y / dbu} reaches into {[value / dbu for value in area]}")
                break
    for component_name, component in design["components"].items():
        if component_name in exempt or component["location"] is None:
            continue
        if allowed is not None and allowed(component_name, component["master"]):
            continue
        box = component_box(component, macros, dbu)
        for area in areas:
            if overlaps(box, area):
                problems.append(f"{component_name} lies in a keep-out at {box[0] / dbu}, {box[1] / dbu}")
                break
    checker.record(name, problems)


def check_slice_floorplan(design, settings, macros, checker):
    dbu, die = design["dbu"], design["die"]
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
        gap = boxes[1][1] - boxes[0][3]
        if gap != round(float(settings["sram_gap"]) * dbu):
            problems.append(f"{side} column SRAMs stand {gap / dbu} um apart, wanted {settings['sram_gap']} um")
    checker.record("macros", problems)

    # strips under the columns and the halos beside them
    halo_x = round(float(settings["macro_halo_x"]) * dbu)
    areas = []
    for side, boxes in columns.items():
        if len(boxes) != 2:
            continue
        bottom = min(box[1] for box in boxes)
        if side == "west":
            areas.append((die[0], die[1], boxes[0][2] + halo_x, bottom))
        else:
            areas.append((boxes[0][0] - halo_x, die[1], die[2], bottom))
    halos = [(box[0] - halo_x, box[1], box[2] + halo_x, box[3]) for boxes in columns.values() for box in boxes]
    check_keep_out_areas(design, macros, areas, set(srams), checker, "keep-outs")
    overlapping = [name for name, c in design["components"].items() if name not in srams and c["location"]
                   and any(overlaps(component_box(c, macros, dbu), halo) for halo in halos)]
    checker.record("SRAM halos", [f"{name} lies in an SRAM halo" for name in overlapping])

    # pin sides and layers
    problems = []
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
        side = pin_side(pin, die)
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


def slice_order(settings):
    return [name for row in settings["slice_rows"] for name in row.split()]


def check_top_floorplan(design, settings, macros, checker):
    dbu, die = design["dbu"], design["die"]
    components = design["components"]
    rows = [row.split() for row in settings["slice_rows"]]
    margin = float(settings["slice_margin"]) * dbu
    problems = []
    boxes = {}
    for index, (row, orientation) in enumerate(zip(rows, ("R0", "MX"))):
        previous = None
        for name in row:
            component = components.get(name)
            if component is None or component["master"] != settings["slice_master"]:
                problems.append(f"no slice {name}")
                continue
            box = component_box(component, macros, dbu)
            boxes[name] = box
            if ORIENTATIONS[component["orientation"]] != orientation:
                problems.append(f"{name} is {ORIENTATIONS[component['orientation']]}, its row is {orientation}")
            edge_gap = die[3] - box[3] if index == 0 else box[1] - die[1]
            if abs(edge_gap - margin) > 0.1 * dbu:
                problems.append(f"{name} stands {edge_gap / dbu} um from the engine edge, wanted {margin / dbu}")
            if previous:
                channel = box[0] - previous[2]
                if channel < 0 or channel > 12 * dbu or abs(channel / dbu - float(settings["slice_channel"])) > 0.2:
                    problems.append(f"channel of {channel / dbu} um west of {name}")
            previous = box
    if len(boxes) == 8:
        spine = min(boxes[name][1] for name in rows[0]) - max(boxes[name][3] for name in rows[1])
        if abs(spine / dbu - float(settings["spine_height"])) > 0.2:
            problems.append(f"spine of {spine / dbu} um, wanted {settings['spine_height']}")
    checker.record("macros", problems)

    # channels stay plain, and the margins hold only taps and the engine port buffers
    margins, channels = [], []
    for index, row in enumerate(rows):
        row_boxes = [boxes[name] for name in row if name in boxes]
        for box in row_boxes:
            margins.append((box[0], box[3], box[2], die[3]) if index == 0 else (box[0], die[1], box[2], box[1]))
        for west, east in zip(row_boxes, row_boxes[1:]):
            channels.append((west[2], west[1], east[0], west[3]))
    check_keep_out_areas(design, macros, channels, set(boxes), checker, "keep-outs")

    def margin_cell(name, master):
        return (master == settings["tap_master"] and name.startswith("MARGIN_TAP_")) or (
            master in [settings["engine_buffer_master"]] + settings["engine_hold_buffers"][1::2]
            and name.startswith("engine_buffer_"))
    check_keep_out_areas(design, macros, margins, set(boxes), checker, "margins", margin_cell)

    # engine ports over their slice's pins, ring east, scan and test west, clock in the channel between slices 1 and 2
    problems = []
    widths = {}
    for name in design["pins"]:
        base = name.split("[")[0]
        widths[base] = widths.get(base, 0) + 1
    order = slice_order(settings)
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        if pin["location"] is None:
            problems.append(f"{name} has no pin")
            continue
        base = name.split("[")[0]
        bit = int(name.split("[")[1][:-1]) if "[" in name else 0
        side = pin_side(pin, die)
        if matches(base, settings["engine_ports"]):
            lane = widths[base] // len(order)
            engine, slice_bit = divmod(bit, lane)
            wanted = "top" if order[engine] in rows[0] else "bottom"
            slice_pin = base if lane == 1 else f"{base}[{slice_bit}]"
            component = components.get(order[engine])
            if component and abs(pin_centre(component, slice_pin, macros, dbu)[0] - pin["location"][0]) > 0.05 * dbu:
                problems.append(f"{name} is not over {order[engine]}/{slice_pin}")
        elif matches(base, settings["ring_ports"]):
            wanted = "right"
        elif matches(base, settings["test_ports"]):
            wanted = "left"
            chains = int(settings["slice_scan_chains"])
            if base in ("scan_in", "scan_out") and bit < chains * len(order):
                slice_row = next(row for row in rows if order[bit // chains] in row)
                if slice_row.index(order[bit // chains]) >= len(slice_row) // 2:
                    wanted = "right"
        elif matches(base, settings["clock_ports"]):
            wanted = "top"
            west, east = boxes.get(rows[0][1]), boxes.get(rows[0][2])
            if west and east and not west[2] <= pin["location"][0] <= east[0]:
                problems.append(f"{name} is not in the channel between {rows[0][1]} and {rows[0][2]}")
        else:
            problems.append(f"{name} belongs to no pin group")
            continue
        if side != wanted:
            problems.append(f"{name} on the {side} edge, wanted {wanted}")
        layer = settings["pin_layer_horizontal_edge"] if side in ("top", "bottom") else settings["pin_layer_vertical_edge"]
        if pin["layers"] != [layer]:
            problems.append(f"{name} on {pin['layers']}, wanted {layer}")
    checker.record("pin sides", problems)


def check_routing_layers(design, settings, limits, checker):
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
            if layer_number(layer) > (layer_number(top_supply) if pin["special"] else high):
                problems.append(f"pin {name} on {layer}")
    for number in range(low, high + 1):
        if f"M{number}" not in design["tracks"]:
            problems.append(f"M{number} has no tracks")
    checker.record("routing layers", problems)


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.components = design["components"]
        self.loads, self.drivers, self.port_nets, self.net_of = {}, {}, {}, {}
        for net, terminals in design["nets"].items():
            for inst, pin in terminals:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    self.port_nets.setdefault(pin, []).append(net)
                elif macros[self.components[inst]["master"]]["pins"][pin]["direction"] == "OUTPUT":
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.input_ports = {name for name, pin in design["pins"].items() if pin["direction"] == "INPUT"}

    def master(self, inst):
        return self.components[inst]["master"]

    def is_repeater(self, inst):
        return self.master(inst).startswith(("BUF", "INV", "HB"))

    def is_block(self, inst):
        return self.macros[self.master(inst)]["size"][1] > 10

    def repeater_output(self, inst):
        pins = self.macros[self.master(inst)]["pins"]
        return next(pin for pin, info in pins.items() if info["direction"] == "OUTPUT")

    def clock_root(self, flop):
        net = self.net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for inst, pin in self.design["nets"][net] if inst == "PIN" and pin in self.input_ports]
            if ports:
                return ports[0]
            if net not in self.drivers:
                return None
            inst, pin = self.drivers[net]
            if self.master(inst).startswith("ICG"):
                net = self.net_of.get((inst, "CLK"))
            elif self.is_repeater(inst) or self.master(inst).startswith("CKINV"):
                net = self.net_of.get((inst, "A"))
            else:
                return f"{inst}/{pin}"
        return None

    def downstream(self, net):
        nets, frontier = {net}, [net]
        while frontier:
            current = frontier.pop()
            for inst, pin in self.loads.get(current, []):
                if self.is_repeater(inst):
                    following = self.net_of.get((inst, self.repeater_output(inst)))
                    if following and following not in nets:
                        nets.add(following)
                        frontier.append(following)
        return nets

    def scan_successors(self, net):
        found = []
        for current in self.downstream(net):
            for inst, pin in self.design["nets"][current]:
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append((inst, pin))
                elif inst != "PIN" and (pin == "SI" and self.master(inst).startswith("SDF")
                                        or pin.startswith("scan_in") and self.is_block(inst)):
                    found.append((inst, pin))
        return found


def check_scan(design, settings, netlist, checker):
    problems = []
    components = design["components"]
    flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
    problems += [f"{name} is not a scan flop" for name, c in sorted(components.items())
                 if re.match(r"(DFF|DLL|DHL)", c["master"])]
    order = slice_order(settings) if "slice_rows" in settings else []
    slice_chains = int(settings.get("slice_scan_chains", 0))
    core_bits = [int(bit) for bit in settings["scan_core_bits"]]
    ring_bits = [int(bit) for bit in settings["scan_ring_bits"]]
    chained, lengths = set(), {}
    for bit in list(range(len(order) * slice_chains)) + core_bits + ring_bits:
        wanted_clock = settings["scan_core_clock"] if bit in core_bits else settings["scan_ring_clock"]
        nets = netlist.port_nets.get(f"scan_in[{bit}]", [])
        if not nets:
            problems.append(f"scan_in[{bit}] drives nothing")
            continue
        current, length, last = nets[0], 0, None
        while True:
            successors = netlist.scan_successors(current)
            if len(successors) != 1:
                problems.append(f"chain {bit}: {len(successors)} scan successors after {last or f'scan_in[{bit}]'}")
                break
            inst, pin = successors[0]
            if inst == "PIN":
                if pin != f"scan_out[{bit}]":
                    problems.append(f"chain {bit} ends at {pin}")
                break
            if netlist.is_block(inst):
                chain = int(pin.split("[")[1][:-1])
                if inst not in order or order.index(inst) * slice_chains + chain != bit:
                    problems.append(f"chain {bit} enters {inst}/{pin}")
                    break
                current = netlist.net_of.get((inst, f"scan_out[{chain}]"))
                last = f"{inst}/scan_out[{chain}]"
                continue
            if inst in chained:
                problems.append(f"chain {bit}: {inst} is in a chain already")
                break
            chained.add(inst)
            root = netlist.clock_root(inst)
            if root != wanted_clock:
                problems.append(f"chain {bit}: {inst} is clocked from {root}, the chain from {wanted_clock}")
            length += 1
            last = inst
            current = netlist.net_of.get((inst, "QN"))
        if last and matches(last, settings["scan_sync_first_stage"]):
            problems.append(f"chain {bit} ends on the synchronizer first stage {last}")
        if bit in core_bits + ring_bits:
            lengths[bit] = length
    for name in sorted(flops - chained):
        problems.append(f"{name} is in no chain")
    core_lengths = [lengths[bit] for bit in core_bits if bit in lengths]
    if core_lengths and max(core_lengths) > 1.05 * min(core_lengths) + 1:
        problems.append(f"core chains are unbalanced: {core_lengths}")
    checker.record(f"scan chains {lengths}", problems)

    # scan enable: a buffer tree to every scan flop and block
    problems = []
    enable_nets = set()
    for net in netlist.port_nets.get("scan_en", []):
        enable_nets |= netlist.downstream(net)
    for name in sorted(flops):
        if netlist.net_of.get((name, "SE")) not in enable_nets:
            problems.append(f"{name}/SE is not driven from scan_en")
    for name in order:
        if netlist.net_of.get((name, "scan_en")) not in enable_nets:
            problems.append(f"{name}/scan_en is not driven from scan_en")
    fanout = int(settings["scan_enable_fanout"])
    for net in sorted(enable_nets):
        count = len(netlist.loads.get(net, []))
        if count > fanout:
            problems.append(f"scan enable net {net} drives {count} pins, more than {fanout}")
    checker.record(f"scan enable tree ({len(enable_nets)} nets)", problems)


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to its floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", help="default: flow/settings_DESIGN.tcl")
    parser.add_argument("--limits", help="default: signoff/DESIGN.limits.toml")
    parser.add_argument("--block-lef", action="append", default=[], help="LEF of a block, in place of the settings' own")
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    design = read_def(arguments.def_file)
    settings = read_settings(arguments.settings or os.path.join(root, "flow", f"settings_{design['name']}.tcl"))
    with open(arguments.limits or os.path.join(root, "signoff", f"{design['name']}.limits.toml"), "rb") as handle:
        limits = tomllib.load(handle)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [path for path in glob.glob(os.path.join(platform, "*.lef")) if "tech" not in os.path.basename(path)]
    lefs += arguments.block_lef or [os.path.join(root, path) for path in settings.get("block_lefs", [])]
    macros = read_lefs(lefs)
    missing = sorted({c["master"] for c in design["components"].values()} - set(macros))
    if missing:
        raise ValueError(f"no LEF for {missing}")

    checker = Checker()
    check_die(design, settings, checker)
    check_utilization(design, settings, macros, checker)
    if "slice_rows" in settings:
        check_top_floorplan(design, settings, macros, checker)
    else:
        check_slice_floorplan(design, settings, macros, checker)
    check_routing_layers(design, settings, limits, checker)
    check_scan(design, settings, Netlist(design, macros), checker)

    print(f"{'FAIL' if checker.failures else 'PASS'} {design['name']} floorplan and scan: {checker.failures} check(s) failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL the check could not run: {error!r}")
        sys.exit(2)
