#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import math
import os
import re
import sys
import tomllib

# floorplan rules of both levels, in um
SITE = ("asap7sc7p5t", 0.054, 0.27)
ASPECT_TOLERANCE = 0.02
EDGES = {"north": "top", "south": "bottom", "west": "left", "east": "right"}

# pin tracks: pitch and first track of each layer
# The pins of an edge are taken in order of wanted place, and each stands on the first track that lies at least
# PIN_LEAD past its wanted place and PIN_SPACING tracks past the pin before it.
PIN_TRACKS = {"M3": (0.036, 0.009), "M4": (0.048, 0.012)}
PIN_LEAD = 0.009
PIN_SPACING = 2

# spare cells, between cell centres
SPARE_REACH = 20.0
SPARE_CLUSTER_RADIUS = 10.0
SPARE_NAME = re.compile(r"spare_(\d\d)_(?:(tie)|([a-z0-9_]+?)_(\d+))")

# edge by which each of the top's own chains enters and leaves, scan_in and scan_out alike
TOP_SCAN_EDGES = {72: "west", 73: "west", 74: "east", 75: "east", 76: "east"}


def ports(*items):
    names = []
    for item in items:
        if isinstance(item, tuple):
            names += [f"{item[0]}[{bit}]" for bit in range(item[1])]
        else:
            names.append(item)
    return names


def chains(bits):
    return [f"scan_{side}[{bit}]" for bit in bits for side in ("in", "out")]


def top_chains(edge):
    return chains(bit for bit, side in sorted(TOP_SCAN_EDGES.items()) if side == edge)


# slice
# The crossbar edge holds the sequencer, clock and test ports at a fixed pitch round its centre. The centre region
# between the SRAM columns and their halos starts 37.25 um from either short edge.
SLICE_MIDDLE_PORTS = ports("head_valid", "head_cull", ("head_tag", 16), ("head_work", 13), "rst_n", "clk", "scan_en",
                           "test_mode", "pop_valid", "pop_cull", ("pop_dest", 3), "egress_free", "egress_taken")
SLICE_MIDDLE_PITCH = 0.36
SLICE_MIDDLE_HALF = SLICE_MIDDLE_PITCH * len(SLICE_MIDDLE_PORTS) / 2
SLICE_CENTRE_EDGE = 37.25

SLICE_HALO_X, SLICE_HALO_Y = 4.0, 2.0

SLICE = {
    "die": (180.036, 108.0),
    "aspect": (5, 3),
    "core_margin": 0.27,
    "rows": {
        "pins": [(0, 48, 37.26, 142.776), (49, 397, 0.0, 180.036)],
        "placed": [(0, 397, 37.26, 142.776)],
    },
    "macros": {
        "u_queue.u_west0.u_ram": ("fakeram7_64x256", 0.0, 13.44, "MY"),
        "u_queue.u_west1.u_ram": ("fakeram7_64x256", 0.0, 61.2, "MY"),
        "u_queue.u_east0.u_ram": ("fakeram7_64x256", 146.786, 13.44, "R0"),
        "u_queue.u_east1.u_ram": ("fakeram7_64x256", 146.786, 61.2, "R0"),
    },
    "halos": {"u_queue.*": (SLICE_HALO_X, SLICE_HALO_Y, SLICE_HALO_X, SLICE_HALO_Y)},
    "placement_blockages": [((0.0, 0.0, 37.25, 13.44), "hard"), ((142.786, 0.0, 180.036, 13.44), "hard")],
    # the slice's clock pins feed the tree's root buffers directly, and their routed wires are reported only
    "clock_entry": {"ports": ("clk", "ring_clk"), "master": None, "reach": None},
    "routing_blockages": None,
    # the credit input's register and gate, in a 3 um square under the tess_credit pin, clipped at the core's top
    "regions": {"pins": {}, "placed": {"pinned_tess_credit": ((89.157, 104.73, 92.157, 107.73), None)}},
    "ports": [
        {"group": "ingress", "edge": "north", "layer": "M3",
         "ports": ports("hull_valid", "hull_ready", ("hull_tag", 16), ("hull_data", 128)),
         "place": ("spread", ("west", SLICE_CENTRE_EDGE), ("centre", 0.0))},
        {"group": "egress", "edge": "north", "layer": "M3",
         "ports": ports("tess_valid", "tess_credit", ("tess_data", 128)),
         "place": ("spread", ("centre", 0.0), ("east", -SLICE_CENTRE_EDGE))},
        {"group": "crossbar out", "edge": "south", "layer": "M3",
         "ports": ports("xbar_out_valid", ("xbar_out_dest", 3), ("xbar_out_data", 128)),
         "place": ("spread", ("west", SLICE_CENTRE_EDGE), ("centre", -SLICE_MIDDLE_HALF))},
        {"group": "sequencer, clock and test", "edge": "south", "layer": "M3", "ports": SLICE_MIDDLE_PORTS,
         "place": ("spread", ("centre", -SLICE_MIDDLE_HALF), ("centre", SLICE_MIDDLE_HALF))},
        {"group": "crossbar in", "edge": "south", "layer": "M3",
         "ports": ports("xbar_in_valid", ("xbar_in_data", 128)),
         "place": ("spread", ("centre", SLICE_MIDDLE_HALF), ("east", -SLICE_CENTRE_EDGE))},
        {"group": "core scan", "edge": "south", "layer": "M3", "ports": chains(range(8)),
         "place": ("spread", ("west", SLICE_CENTRE_EDGE), ("east", -SLICE_CENTRE_EDGE), 2)},
        {"group": "ring scan", "edge": "south", "layer": "M3", "ports": chains([8]),
         "place": ("spread", ("east", -SLICE_CENTRE_EDGE), ("east", -SLICE_CENTRE_EDGE), 2)},
        {"group": "ring", "edge": "east", "layer": "M4",
         "ports": ports(("ring_in", 48), "ring_clk", "ring_rst_n", ("slice_id", 3), ("ring_out", 48)),
         "place": ("spread", ("south", 1.0), ("south", 13.4))},
    ],
}

# top
TOP_SLICE_ROWS = (("u_slice0", "u_slice1", "u_slice2", "u_slice3"), ("u_slice4", "u_slice5", "u_slice6", "u_slice7"))
TOP_HALO, TOP_MARGIN_ROW_GAP = 5.0, 1.08
TOP_PIN_MARGIN = 5.0
TOP_SPINE = (113.016, 172.992)
TOP_COLUMNS = ((54.0, 234.036), (243.972, 423.954), (434.052, 614.034), (624.132, 804.114))
TOP_MARGIN_FENCES = ((282.15, 285.66), (0.27, 3.78))
TOP_REGIONS = {"sequencer": ((238.964, 134.675, 619.036, 151.333), None),
               "ring_station": ((809.072, 0.0, 858.0, 286.0), None)}

TOP = {
    "die": (858.0, 286.0),
    "aspect": (3, 1),
    "core_margin": 0.27,
    "rows": {
        "pins": [(0, 1056, 0.0, 857.952)],
        "placed": [(0, 436, 0.0, 48.978), (621, 1056, 0.0, 48.978), (437, 620, 0.0, 857.952),
                   (0, 436, 809.136, 857.952), (621, 1056, 809.136, 857.952)]
                  + [(first, last, *column) for column in TOP_COLUMNS for first, last in ((0, 12), (1044, 1056))]
                  + [(1044, 1056, 424.008, 433.998)],
    },
    "macros": {
        "u_slice0": ("pcx_slice", 54.0, 172.992, "R0"),
        "u_slice1": ("pcx_slice", 243.936, 172.992, "R0"),
        "u_slice2": ("pcx_slice", 434.016, 172.992, "R0"),
        "u_slice3": ("pcx_slice", 624.096, 172.992, "R0"),
        "u_slice4": ("pcx_slice", 54.0, 5.016, "MX"),
        "u_slice5": ("pcx_slice", 243.936, 5.016, "MX"),
        "u_slice6": ("pcx_slice", 434.016, 5.016, "MX"),
        "u_slice7": ("pcx_slice", 624.096, 5.016, "MX"),
        "u_clock_mux.u_mux": (None, 428.976, 142.83, "R0"),
    },
    "halos": {"u_slice[0-3]": (TOP_HALO, TOP_HALO, TOP_HALO, TOP_MARGIN_ROW_GAP),
              "u_slice[4-7]": (TOP_HALO, TOP_MARGIN_ROW_GAP, TOP_HALO, TOP_HALO)},
    "clock_entry": {"ports": ("clk", "ring_clk"), "master": "BUFx16f_ASAP7_75t_L", "reach": 20.0},
    "channels": [9.9, 10.044, 10.044],
    "channel_limit": 12.0,
    "margins": {"north": 5.008, "south": 5.016},
    "margin_cells": [("MARGIN_TAP_*", "TAPCELL_ASAP7_75t_R"), ("engine_buffer_*", "BUFx4_ASAP7_75t_L"),
                     ("engine_buffer_*", "BUFx4_ASAP7_75t_R"), ("engine_buffer_*", "HB2xp67_ASAP7_75t_L")],
    "margin_fill": ["FILLER*", "DECAP*"],
    "routing_blockages": {"layers": ["M2", "M3", "M4", "M5", "M6"], "inset": 0.1},
    "regions": {
        "pins": TOP_REGIONS,
        "placed": {**TOP_REGIONS, **{f"margin_{name}": ((x0, y0, x1, y1), "FENCE")
                                     for row, (y0, y1) in zip(TOP_SLICE_ROWS, TOP_MARGIN_FENCES)
                                     for name, (x0, x1) in zip(row, TOP_COLUMNS)}},
    },
    "ports": [
        {"group": "engines 0 to 3", "edge": "north", "layer": "M3",
         "place": ("over", TOP_SLICE_ROWS[0], ("hull_*", "tess_*"))},
        {"group": "clock and reset", "edge": "north", "layer": "M3", "ports": ["clk", "rst_n"],
         "place": ("spread", ("west", 427.994), ("west", 429.994))},
        {"group": "engines 4 to 7", "edge": "south", "layer": "M3",
         "place": ("over", TOP_SLICE_ROWS[1], ("hull_*", "tess_*"))},
        {"group": "scan of slices 0 and 1", "edge": "west", "layer": "M4", "ports": chains(range(0, 18)),
         "place": ("spread", ("north", -TOP_PIN_MARGIN), ("south", TOP_SPINE[1]))},
        {"group": "top scan and test, west", "edge": "west", "layer": "M4",
         "ports": ["scan_en", "test_mode", "ring_access"] + top_chains("west"),
         "place": ("spread", ("south", TOP_SPINE[0]), ("south", TOP_SPINE[1]))},
        {"group": "scan of slices 4 and 5", "edge": "west", "layer": "M4", "ports": chains(range(36, 54)),
         "place": ("spread", ("south", TOP_PIN_MARGIN), ("south", TOP_SPINE[0]))},
        {"group": "ring in, top scan east", "edge": "east", "layer": "M4",
         "ports": ports(("ring_in", 48), "ring_clk", "ring_rst_n") + top_chains("east"),
         "place": ("spread", ("south", TOP_SPINE[0]), ("south", TOP_SPINE[1]))},
        {"group": "ring out", "edge": "east", "layer": "M4", "ports": ports(("ring_out", 48)),
         "place": ("span", "u_slice7", "ring_out*")},
        {"group": "scan of slices 2 and 3", "edge": "east", "layer": "M4", "ports": chains(range(18, 36)),
         "place": ("spread", ("north", -TOP_PIN_MARGIN), ("south", TOP_SPINE[1]))},
        {"group": "scan of slices 6 and 7", "edge": "east", "layer": "M4", "ports": chains(range(54, 72)),
         "place": ("spread", ("south", TOP_PIN_MARGIN), ("south", TOP_SPINE[0]))},
    ],
}

RULES = {"pcx_slice": SLICE, "pcx_top": TOP}

# the flow's settings that must agree with the rules
SETTINGS_RULES = {
    "pcx_slice": {"die_width": SLICE["die"][0], "die_height": SLICE["die"][1], "core_margin": SLICE["core_margin"],
                  "macro_halo_x": SLICE_HALO_X, "macro_halo_y": SLICE_HALO_Y, "crossbar_pin_pitch": SLICE_MIDDLE_PITCH,
                  "pin_layer_horizontal_edge": "M3", "pin_layer_vertical_edge": "M4"},
    "pcx_top": {"die_width": TOP["die"][0], "die_height": TOP["die"][1], "core_margin": TOP["core_margin"],
                "macro_halo_x": TOP_HALO, "macro_halo_y": TOP_HALO, "margin_row_gap": TOP_MARGIN_ROW_GAP,
                "slice_margin": TOP_PIN_MARGIN, "slice_edge_band": TOP["routing_blockages"]["inset"],
                "pin_layer_horizontal_edge": "M3", "pin_layer_vertical_edge": "M4"},
}

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
DEF_ORIENTATIONS = {value: key for key, value in ORIENTATIONS.items()}


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"not a metal layer: {name}")
    return int(match.group(1))


def read_settings(path):
    statements = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if statements and statements[-1][2] > 0:
                statements[-1][1] += " " + line
                statements[-1][2] += line.count("{") - line.count("}")
                continue
            if not line or line.startswith("#"):
                continue
            statements.append([number, line, line.count("{") - line.count("}")])
    if statements and statements[-1][2]:
        raise ValueError(f"{path}:{statements[-1][0]}: unclosed brace")
    settings = {}
    for number, line, _ in statements:
        listed = re.fullmatch(r"set\s+(\w+)\s+\[list((?:\s+[^\s\[\]{}]+)*)\]", line)
        if listed:
            values = []
            for word in listed.group(2).split():
                if word.startswith("$") and not isinstance(settings.get(word[1:]), str):
                    raise ValueError(f"{path}:{number}: {word} is not a single value set above")
                values.append(settings[word[1:]] if word.startswith("$") else word)
            settings[listed.group(1)] = values
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(\{.*\}|[^\s$\[]+)", line)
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
                    macro = {"size": None, "class": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": None, "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "RECT" and pin is not None:
                    rect = tuple(float(value) for value in words[1:5])
                    if "rect" in pin:
                        rect = (min(rect[0], pin["rect"][0]), min(rect[1], pin["rect"][1]),
                                max(rect[2], pin["rect"][2]), max(rect[3], pin["rect"][3]))
                    pin["rect"] = rect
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


def cannot_read(section, statement):
    raise ValueError(f"cannot read {section} statement '{' '.join(statement.split())[:120]}'")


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
    for section in ("COMPONENTS", "PINS", "NETS"):
        if not re.search(rf"^{section} \d+ ;", text, re.M):
            raise ValueError(f"{path}: no {section} section")
    design = {"name": re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)}
    design["dbu"] = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise ValueError(f"{path}: no rectangular DIEAREA")
    design["die"] = tuple(int(value) for value in die.groups())

    design["rows"] = []
    for line in re.findall(r"^ROW .*", text, re.M):
        match = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", line.strip())
        if not match:
            cannot_read("ROW", line)
        name, site, x, y, orientation, count, step = match.groups()
        design["rows"].append({"name": name, "site": site, "x": int(x), "y": int(y), "orientation": orientation,
                               "end": int(x) + int(count) * int(step), "step": int(step)})
    design["tracks"] = set()
    for line in re.findall(r"^TRACKS .*", text, re.M):
        match = re.fullmatch(r"TRACKS [XY] -?\d+ DO \d+ STEP \d+ (?:MASK \d+ (?:SAMEMASK )?)?LAYER (\S+) ;",
                             line.strip())
        if not match:
            cannot_read("TRACKS", line)
        design["tracks"].add(match.group(1))

    design["components"] = {}
    for statement in def_statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            cannot_read("COMPONENTS", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if place and place.group(4) not in ORIENTATIONS:
            cannot_read("COMPONENTS", statement)
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else None,
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "orientation": place.group(4) if place else None,
        }

    design["pins"] = {}
    for statement in def_statements(text, "PINS"):
        if not statement.startswith("- "):
            cannot_read("PINS", statement)
        name = unescape(statement.split()[1])
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place and place.group(4) not in ORIENTATIONS:
            cannot_read("PINS", statement)
        box = None
        if place and layers:
            x, y = int(place.group(2)), int(place.group(3))
            corners = [pin_transform(int(a), int(b), place.group(4)) for a, b in
                       ((layers[0][1], layers[0][2]), (layers[0][3], layers[0][4]))]
            box = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                   x + max(c[0] for c in corners), y + max(c[1] for c in corners))
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else None,
            "layers": [layer for layer, *_ in layers],
            "status": place.group(1) if place else None,
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "box": box,
            "special": "+ SPECIAL" in statement,
        }

    design["blockages"] = []
    design["routing_blockages"] = []
    for statement in def_statements(text, "BLOCKAGES"):
        rects = [tuple(int(value) for value in rect) for rect in
                 re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        placement = re.fullmatch(r"- PLACEMENT((?: \+ (?:SOFT|PARTIAL \S+|COMPONENT \S+|PUSHDOWN))*)( RECT .*)+",
                                 " ".join(statement.split()))
        layer = re.fullmatch(r"- LAYER (\S+)((?: \+ (?:EXCEPTPGNET|COMPONENT \S+|PUSHDOWN|FILLS|SLOTS|SPACING \S+"
                             r"|DESIGNRULEWIDTH \S+|MASK \S+))*)( RECT .*)+", " ".join(statement.split()))
        if placement and rects:
            soft = "SOFT" in placement.group(1) or "PARTIAL" in placement.group(1)
            design["blockages"] += [(rect, soft) for rect in rects]
        elif layer and rects:
            design["routing_blockages"] += [(layer.group(1), rect, "EXCEPTPGNET" in layer.group(2)) for rect in rects]
        else:
            cannot_read("BLOCKAGES", statement)

    design["regions"] = {}
    for statement in def_statements(text, "REGIONS"):
        match = re.fullmatch(r"- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)( \+ TYPE (FENCE|GUIDE))?",
                             " ".join(statement.split()))
        if not match:
            cannot_read("REGIONS", statement)
        values = [int(value) for value in re.findall(r"-?\d+", match.group(2))]
        boxes = [tuple(values[index:index + 4]) for index in range(0, len(values), 4)]
        design["regions"][match.group(1)] = (boxes, match.group(4))

    design["special_layers"] = set()
    for statement in def_statements(text, "SPECIALNETS"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+) ", statement))
    design["nets"] = {}
    design["net_statements"] = {}
    design["wire_layers"] = set()
    for statement in def_statements(text, "NETS"):
        name = unescape(statement.split()[1])
        head = statement.split("+")[0]
        terminals = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        design["nets"][name] = terminals
        design["net_statements"][name] = statement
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


def um(value, dbu):
    return round(value * dbu)


def show(box, dbu):
    return "(" + ", ".join(f"{value / dbu:g}" for value in box) + ")"


def rule_component(rules, name, dbu):
    master, x, y, orientation = rules["macros"][name]
    return {"master": master, "location": (um(x, dbu), um(y, dbu)), "orientation": DEF_ORIENTATIONS[orientation]}


def macro_boxes(rules, macros, dbu):
    return {name: component_box(rule_component(rules, name, dbu), macros, dbu)
            for name, (master, *_) in rules["macros"].items() if master}


def placed_cells(design, macros, dbu, skip=()):
    for name, component in design["components"].items():
        if component["location"] is None or name in skip:
            continue
        yield name, component, component_box(component, macros, dbu)


def row_box(row, dbu):
    return (row["x"], row["y"], row["end"], row["y"] + um(SITE[2], dbu))


def check_settings(design, settings, checker):
    problems = []
    for name, value in SETTINGS_RULES[design["name"]].items():
        if name not in settings:
            problems.append(f"the settings have no {name}")
        elif isinstance(value, str) and settings[name] != value:
            problems.append(f"{name} is {settings[name]}, the rule {value}")
        elif not isinstance(value, str) and abs(float(settings[name]) - value) > 1e-6:
            problems.append(f"{name} is {settings[name]}, the rule {value:g}")
    checker.record("settings", problems)


def check_outline(design, rules, checker):
    dbu, die = design["dbu"], design["die"]
    width, height = rules["die"]
    problems = []
    if die != (0, 0, um(width, dbu), um(height, dbu)):
        problems.append(f"die {show(die, dbu)}, the rule (0, 0, {width:g}, {height:g})")
    long_side, short_side = rules["aspect"]
    if abs((die[2] - die[0]) / (die[3] - die[1]) / (long_side / short_side) - 1) > ASPECT_TOLERANCE:
        problems.append(f"aspect {(die[2] - die[0]) / (die[3] - die[1]):.3f}, wanted {long_side}:{short_side}")
    bottom, top = um(rules["core_margin"], dbu), die[3] - um(rules["core_margin"], dbu)
    for row in design["rows"]:
        box = row_box(row, dbu)
        if box[1] < bottom or box[3] > top or box[0] < die[0] or box[2] > die[2]:
            problems.append(f"row {row['name']} at {show(box, dbu)} leaves the core")
    checker.record("outline", problems)


def check_rows(design, rules, stage, checker):
    dbu = design["dbu"]
    site, site_width, site_height = SITE
    wanted = {}
    for first, last, begin, end in rules["rows"]["pins" if stage == "pins" else "placed"]:
        for index in range(first, last + 1):
            y = um(rules["core_margin"] + index * site_height, dbu)
            wanted[(y, um(begin, dbu), um(end, dbu))] = "N" if index % 2 == 0 else "FS"
    problems = []
    found = set()
    for row in design["rows"]:
        key = (row["y"], row["x"], row["end"])
        if row["site"] != site or row["step"] != um(site_width, dbu):
            problems.append(f"row {row['name']} has site {row['site']} at step {row['step']}")
        if key not in wanted:
            problems.append(f"row {row['name']} at {show(row_box(row, dbu), dbu)} is not in the rules")
        elif row["orientation"] != wanted[key]:
            problems.append(f"row {row['name']} is {row['orientation']}, the rule {wanted[key]}")
        if key in found:
            problems.append(f"row {row['name']} doubles another")
        found.add(key)
    for key in sorted(set(wanted) - found):
        problems.append(f"no row at y {key[0] / dbu:g} from x {key[1] / dbu:g} to {key[2] / dbu:g}")
    checker.record(f"rows ({len(design['rows'])}, {stage})", problems)


def check_macros(design, rules, macros, checker):
    dbu = design["dbu"]
    problems = []
    for name, (master, x, y, orientation) in rules["macros"].items():
        component = design["components"].get(name)
        if component is None:
            problems.append(f"no {name}")
            continue
        if master and component["master"] != master:
            problems.append(f"{name} is a {component['master']}, the rule {master}")
        if component["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{name} is {component['status'] or 'not placed'}, the rule fixed")
            continue
        if component["location"] != (um(x, dbu), um(y, dbu)):
            location = component["location"]
            problems.append(f"{name} at ({location[0] / dbu:g}, {location[1] / dbu:g}), the rule ({x:g}, {y:g})")
        if ORIENTATIONS[component["orientation"]] != orientation:
            problems.append(f"{name} is {ORIENTATIONS[component['orientation']]}, the rule {orientation}")
    for name, component in sorted(design["components"].items()):
        if macros[component["master"]]["class"] == "BLOCK" and name not in rules["macros"]:
            problems.append(f"{name} is a block that the rules do not place")
    checker.record("macros", problems)


def check_halos(design, rules, macros, stage, checker):
    dbu = design["dbu"]
    boxes = macro_boxes(rules, macros, dbu)
    problems = []
    for name, box in boxes.items():
        west, south, east, north = next(halo for pattern, halo in rules["halos"].items() if matches(name, pattern))
        halo = (box[0] - um(west, dbu), box[1] - um(south, dbu), box[2] + um(east, dbu), box[3] + um(north, dbu))
        if stage != "pins":
            problems += [f"row {row['name']} reaches into the halo of {name}" for row in design["rows"]
                         if overlaps(row_box(row, dbu), halo)]
        problems += [f"{cell} lies in the halo of {name}" for cell, _, cell_box in
                     placed_cells(design, macros, dbu, boxes) if overlaps(cell_box, halo)]
    checker.record("halos", problems)


def top_blockages(rules, macros, dbu):
    boxes = macro_boxes(rules, macros, dbu)
    height = um(rules["die"][1], dbu)
    blockages = []
    for index, row in enumerate(TOP_SLICE_ROWS):
        for name in row:
            box = boxes[name]
            blockages.append(((box[0], box[3], box[2], height) if index == 0 else (box[0], 0, box[2], box[1]), True))
        for west, east in zip(row, row[1:]):
            blockages.append(((boxes[west][2], boxes[west][1], boxes[east][0], boxes[west][3]), False))
    return blockages


def check_placement_blockages(design, rules, macros, stage, checker):
    dbu = design["dbu"]
    if "placement_blockages" in rules:
        wanted = [(tuple(um(value, dbu) for value in box), kind == "soft")
                  for box, kind in rules["placement_blockages"]]
    else:
        wanted = top_blockages(rules, macros, dbu)
    problems = []
    for box, soft in design["blockages"]:
        if (box, soft) not in wanted:
            problems.append(f"{'soft' if soft else 'hard'} blockage {show(box, dbu)} is not in the rules")
    for box, soft in wanted:
        if (box, soft) not in design["blockages"]:
            problems.append(f"no {'soft' if soft else 'hard'} blockage {show(box, dbu)}")
    for box, soft in wanted:
        if soft:
            continue
        problems += [f"{name} lies in the hard blockage {show(box, dbu)}" for name, _, cell_box in
                     placed_cells(design, macros, dbu, rules["macros"]) if overlaps(cell_box, box)]
        if stage != "pins":
            problems += [f"row {row['name']} reaches into the hard blockage {show(box, dbu)}" for row in design["rows"]
                         if overlaps(row_box(row, dbu), box)]
    checker.record("placement blockages", problems)


def check_routing_blockages(design, rules, macros, stage, checker):
    dbu = design["dbu"]
    wanted = set()
    if stage == "routed" and rules["routing_blockages"]:
        inset = um(rules["routing_blockages"]["inset"], dbu)
        for name, box in macro_boxes(rules, macros, dbu).items():
            for layer in rules["routing_blockages"]["layers"]:
                wanted.add((layer, (box[0] + inset, box[1] + inset, box[2] - inset, box[3] - inset), True))
    found = set(design["routing_blockages"])
    problems = [f"{layer} blockage {show(box, dbu)}{'' if pg else ' without EXCEPTPGNET'} is not in the rules"
                for layer, box, pg in sorted(found - wanted)]
    problems += [f"no {layer} blockage {show(box, dbu)} except supply nets"
                 for layer, box, pg in sorted(wanted - found)]
    checker.record(f"routing blockages ({len(found)}, {stage})", problems)


def check_channels(design, rules, macros, stage, checker):
    dbu = design["dbu"]
    boxes = macro_boxes(rules, macros, dbu)
    found = {name: component_box(design["components"][name], macros, dbu) for name in boxes
             if name in design["components"] and design["components"][name]["location"]}
    problems = []
    for row in TOP_SLICE_ROWS:
        for (west, east), width in zip(zip(row, row[1:]), rules["channels"]):
            if west not in found or east not in found:
                problems.append(f"no channel between {west} and {east}")
                continue
            gap = found[east][0] - found[west][2]
            if gap != um(width, dbu) or gap > um(rules["channel_limit"], dbu):
                problems.append(f"channel between {west} and {east} is {gap / dbu:g} um, the rule {width:g} "
                                f"(at most {rules['channel_limit']:g})")
            channel = (boxes[west][2], boxes[west][1], boxes[east][0], boxes[west][3])
            problems += [f"{name} lies in the channel between {west} and {east}" for name, _, cell_box in
                         placed_cells(design, macros, dbu, boxes) if overlaps(cell_box, channel)]
            if stage != "pins":
                problems += [f"row {row_item['name']} reaches into the channel between {west} and {east}"
                             for row_item in design["rows"] if overlaps(row_box(row_item, dbu), channel)]
    checker.record("channels", problems)


def check_margins(design, rules, macros, stage, checker):
    dbu, die = design["dbu"], design["die"]
    boxes = macro_boxes(rules, macros, dbu)
    problems = []
    for index, row in enumerate(TOP_SLICE_ROWS):
        edge = "north" if index == 0 else "south"
        for name in row:
            component = design["components"].get(name)
            if component is None or component["location"] is None:
                continue
            box = component_box(component, macros, dbu)
            width = die[3] - box[3] if index == 0 else box[1] - die[1]
            if width != um(rules["margins"][edge], dbu):
                problems.append(f"{name} stands {width / dbu:g} um from the {edge} edge, "
                                f"the rule {rules['margins'][edge]:g}")
    fill = rules["margin_fill"] if stage == "routed" else []
    margins = [(box[0], box[3], box[2], die[3]) if name in TOP_SLICE_ROWS[0] else (box[0], die[1], box[2], box[1])
               for name, box in boxes.items() if name.startswith("u_slice")]
    for name, component, cell_box in placed_cells(design, macros, dbu, boxes):
        if not any(overlaps(cell_box, margin) for margin in margins):
            continue
        if any(fnmatch.fnmatchcase(name, pattern) and component["master"] == master
               for pattern, master in rules["margin_cells"]) or matches(component["master"], fill):
            continue
        problems.append(f"{name} ({component['master']}) lies in a margin")
    checker.record("margins", problems)


def check_regions(design, rules, stage, checker):
    dbu = design["dbu"]
    wanted = rules["regions"]["pins" if stage == "pins" else "placed"]
    problems = []
    for name, (box, kind) in wanted.items():
        if name not in design["regions"]:
            problems.append(f"no region {name}")
            continue
        boxes, found_kind = design["regions"][name]
        if boxes != [tuple(um(value, dbu) for value in box)] or found_kind != kind:
            problems.append(f"region {name} is {' '.join(show(item, dbu) for item in boxes)} {found_kind or ''}, "
                            f"the rule {show(tuple(um(value, dbu) for value in box), dbu)} {kind or ''}")
    problems += [f"region {name} is not in the rules" for name in sorted(set(design["regions"]) - set(wanted))]
    checker.record("regions", problems)


def along(edge, point):
    return point[0] if edge in ("north", "south") else point[1]


def reference(rules, edge, point):
    name, offset = point
    length = rules["die"][0] if edge in ("north", "south") else rules["die"][1]
    bases = {"centre": length / 2}
    bases.update({"west": 0.0, "east": length} if edge in ("north", "south") else {"south": 0.0, "north": length})
    if name not in bases:
        raise ValueError(f"{name} is no reference on the {edge} edge")
    return bases[name] + offset


def wanted_places(rules, group, macros, dbu):
    """Ports of a group in their order, each with its wanted place along the edge, in um."""
    kind = group["place"][0]
    if kind == "spread":
        begin, end = (reference(rules, group["edge"], point) for point in group["place"][1:3])
        share = group["place"][3] if len(group["place"]) > 3 else 1
        step = (end - begin) / (len(group["ports"]) // share)
        return [(port, begin + (index // share + 0.5) * step) for index, port in enumerate(group["ports"])]
    if kind == "over":
        order = [name for row in TOP_SLICE_ROWS for name in row]
        places = []
        for name in group["place"][1]:
            engine = order.index(name)
            component = rule_component(rules, name, dbu)
            pins = macros[component["master"]]["pins"]
            widths = {}
            for pin in pins:
                widths[pin.split("[")[0]] = widths.get(pin.split("[")[0], 0) + 1
            for pin in pins:
                base = pin.split("[")[0]
                if not matches(base, group["place"][2]):
                    continue
                bit = engine if "[" not in pin else widths[base] * engine + int(pin.split("[")[1][:-1])
                port = f"{base}[{bit}]"
                places.append((port, pin_centre(component, pin, macros, dbu)[0] / dbu))
        return sorted(places, key=lambda place: (place[1], place[0]))
    if kind == "span":
        component = rule_component(rules, group["place"][1], dbu)
        pins = [pin for pin in macros[component["master"]]["pins"] if fnmatch.fnmatchcase(pin, group["place"][2])]
        heights = [along(group["edge"], pin_centre(component, pin, macros, dbu)) / dbu for pin in pins]
        step = (max(heights) - min(heights)) / len(group["ports"])
        return [(port, min(heights) + (index + 0.5) * step) for index, port in enumerate(group["ports"])]
    raise ValueError(f"pin group {group['group']}: unknown placement {kind}")


def expected_pins(rules, macros, dbu):
    """Each port's group and its place along its edge, in dbu, as the pin rule sets it."""
    groups, places = {}, {}
    for edge in EDGES:
        wanted = []
        for group in rules["ports"]:
            if group["edge"] != edge:
                continue
            group_places = wanted_places(rules, group, macros, dbu)
            group["ports"] = [port for port, _ in group_places]
            for port, place in group_places:
                if port in groups:
                    raise ValueError(f"{port} is in two pin groups")
                groups[port] = group
                wanted.append((port, place))
        pitch, first = PIN_TRACKS[next((group["layer"] for group in rules["ports"] if group["edge"] == edge), "M3")]
        last = None
        for port, place in sorted(wanted, key=lambda item: item[1]):
            least = place + PIN_LEAD if last is None else max(place + PIN_LEAD, last + PIN_SPACING * pitch)
            last = first + math.ceil((least - first) / pitch - 1e-6) * pitch
            places[port] = um(last, dbu)
    return groups, places


def check_pins(design, rules, macros, checker):
    dbu, die = design["dbu"], design["die"]
    groups, places = expected_pins(rules, macros, dbu)
    pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    problems = {name: [] for name in ("pin edges", "pin layers", "pin order", "pin pitch", "pin offsets", "pin places")}
    problems["pin places"] += [f"{name} is in no pin group" for name in sorted(set(pins) - set(groups))]
    problems["pin places"] += [f"{name} has no pin" for name in sorted(set(groups) - set(pins))]
    problems["pin places"] += [f"{name} has no placed pin" for name in sorted(pins)
                               if name in groups and pins[name]["box"] is None]
    placed = {name: pin for name, pin in pins.items() if name in groups and pin["box"] is not None}
    for name, pin in sorted(placed.items()):
        group = groups[name]
        side = pin_side(pin, die)
        if side != EDGES[group["edge"]]:
            problems["pin edges"].append(f"{name} on the {side or 'no'} edge, "
                                         f"the rule {group['edge']} ({group['group']})")
        if pin["layers"] != [group["layer"]]:
            problems["pin layers"].append(f"{name} on {' '.join(pin['layers'])}, the rule {group['layer']}")
        if along(group["edge"], pin["location"]) != places[name]:
            problems["pin places"].append(f"{name} at {along(group['edge'], pin['location']) / dbu:g}, "
                                          f"the rule {places[name] / dbu:g}")
        if pin["status"] != "FIXED":
            problems["pin places"].append(f"{name} is {pin['status']}, the rule FIXED")
    for group in rules["ports"]:
        names = [name for name in group["ports"] if name in placed]
        if not names:
            continue
        edge = group["edge"]
        found = [along(edge, placed[name]["location"]) for name in names]
        falling = places[names[-1]] < places[names[0]]
        ordered = [name for _, name in sorted(zip(found, names), reverse=falling)]
        if ordered != names:
            index = next(index for index, (a, b) in enumerate(zip(ordered, names)) if a != b)
            problems["pin order"].append(f"{group['group']}: {ordered[index]} stands where "
                                         f"the rule puts {names[index]}")
        origin = reference(rules, edge, group["place"][1]) if group["place"][0] == "spread" else 0.0
        if found[0] != places[names[0]]:
            problems["pin offsets"].append(f"{group['group']}: {names[0]} at {(found[0] / dbu - origin):g} um from its "
                                           f"reference, the rule {(places[names[0]] / dbu - origin):g}")
        for index in range(1, len(names)):
            gap, rule_gap = found[index] - found[index - 1], places[names[index]] - places[names[index - 1]]
            if gap != rule_gap:
                problems["pin pitch"].append(f"{group['group']}: {names[index - 1]} to {names[index]} "
                                             f"is {gap / dbu:g} um, the rule {rule_gap / dbu:g}")
    for edge in EDGES:
        layer = next((group["layer"] for group in rules["ports"] if group["edge"] == edge), None)
        if layer is None:
            continue
        on_edge = sorted(along(edge, pin["location"]) for pin in placed.values() if pin_side(pin, die) == EDGES[edge])
        spacing = um(PIN_SPACING * PIN_TRACKS[layer][0], dbu)
        crowded = sum(1 for a, b in zip(on_edge, on_edge[1:]) if b - a < spacing)
        if crowded:
            problems["pin pitch"].append(f"{crowded} pin(s) on the {edge} edge stand closer than {spacing / dbu:g} um")
    for name, found in problems.items():
        checker.record(name, found)


def check_utilization(design, settings, macros, checker):
    dbu, die = design["dbu"], design["die"]
    problems = [f"{name} is not placed" for name, c in design["components"].items() if c["location"] is None]
    area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] for c in design["components"].values())
    utilization = 100 * area * dbu * dbu / ((die[2] - die[0]) * (die[3] - die[1]))
    target = float(settings["utilization_target"])
    if abs(utilization - target) > float(settings["utilization_tolerance"]):
        problems.append(f"utilization {utilization:.1f}%, target {target:.0f}% +- {settings['utilization_tolerance']}")
    checker.record(f"utilization {utilization:.1f}%", problems)


def routed_length(statement):
    """Length of a net's routed wire in DEF units, the sum of its segments' legs."""
    length = 0
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment.split("+")[0])
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    return length


def check_clock_entry(design, rules, macros, stage, checker):
    """Each clock port drives one entry cell, whose input stands within reach of the pin."""
    dbu = design["dbu"]
    entry = rules["clock_entry"]
    if entry["master"] is None and stage != "routed":
        return
    problems = []
    for port in entry["ports"]:
        pin = design["pins"].get(port)
        if pin is None or pin["box"] is None:
            problems.append(f"{port} has no placed pin")
            continue
        net = next((name for name, terminals in design["nets"].items() if ("PIN", port) in terminals), None)
        loads = [(inst, name) for inst, name in design["nets"].get(net, []) if inst != "PIN"]
        if len(loads) != 1:
            problems.append(f"{port} drives {len(loads)} pins, the rule one entry cell")
            continue
        inst, name = loads[0]
        component = design["components"][inst]
        x, y = pin_centre(component, name, macros, dbu)
        box = pin["box"]
        reach = (abs(x - (box[0] + box[2]) / 2) + abs(y - (box[1] + box[3]) / 2)) / dbu
        text = f"{port} to {inst}/{name} ({component['master']}): {reach:.1f} um apart"
        if stage == "routed":
            wire = routed_length(design["net_statements"][net]) / dbu
            text += f", {wire:.1f} um of wire"
            reach = max(reach, wire)
        print(f"     {text}")
        if entry["master"] and component["master"] != entry["master"]:
            problems.append(f"{port} drives {inst} ({component['master']}), the rule {entry['master']}")
        if entry["reach"] is not None and reach > entry["reach"]:
            problems.append(f"{text}, the rule at most {entry['reach']:g}")
    checker.record("clock entry", problems)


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


def slice_order(settings):
    return [name for row in settings["slice_rows"] for name in row.split()]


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


def cell_centre(component, macros, dbu):
    box = component_box(component, macros, dbu)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def check_spares(design, settings, macros, netlist, checker):
    dbu = design["dbu"]
    gates = {kind: (master, int(count)) for kind, master, count in zip(*[iter(settings["spare_gates"])] * 3)}
    clocks = settings["spare_clocks"]
    flop_kinds = dict(zip(("flop", "ring_flop"), clocks))
    flop_count = int(settings["spare_flop_count"])
    keepouts = [tuple(um(float(value), dbu) for value in box.split()) for box in settings["spare_keepouts"]]

    # spare cells by cluster
    problems = []
    if float(settings["spare_build_reach"]) > SPARE_REACH:
        problems.append(f"spare_build_reach is {settings['spare_build_reach']}, more than the rule {SPARE_REACH:g}")
    clusters, flops, centres, resized = {}, {}, {}, []
    for name, component in sorted(design["components"].items()):
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        kind = match and ("tie" if match.group(2) else match.group(3))
        if not match or kind not in gates and kind not in flop_kinds and kind != "tie":
            problems.append(f"{name} ({component['master']}) is no spare cell kind")
            continue
        # Repair can resize a spare flop like any register, so only its scan flop family is held. Gates and tie cells
        # are dont_touch and keep their masters.
        wanted = gates[kind][0] if kind in gates else settings["spare_tie"] if kind == "tie" else "SDFH*"
        if not fnmatch.fnmatchcase(component["master"], wanted):
            problems.append(f"{name} is a {component['master']}, the rule {wanted}")
            continue
        if kind in flop_kinds and component["master"] != settings["spare_flop"]:
            resized.append(f"{name} ({component['master']})")
        if component["location"] is None:
            problems.append(f"{name} is not placed")
            continue
        clusters.setdefault(match.group(1), {}).setdefault(kind, []).append(name)
        centres[name] = cell_centre(component, macros, dbu)
        if kind in flop_kinds:
            root = netlist.clock_root(name)
            if root != flop_kinds[kind]:
                problems.append(f"{name} is clocked from {root}, the rule {flop_kinds[kind]}")
            flops[name] = root
    if not clusters:
        problems.append("no spare cells")
    numbers = {int(number) for number in clusters}
    problems += [f"no cluster {number:02d}" for number in range(max(numbers, default=-1) + 1) if number not in numbers]

    widest = None
    for number, kinds in sorted(clusters.items()):
        prefix = f"spare_{number}"
        wanted = {kind: count for kind, (_, count) in gates.items()}
        wanted["tie"] = 1
        wanted.update({kind: flop_count for kind in flop_kinds if kind in kinds})
        if not any(kind in kinds for kind in flop_kinds):
            problems.append(f"{prefix} has no spare flops")
        for kind, count in wanted.items():
            if len(kinds.get(kind, [])) != count:
                problems.append(f"{prefix} has {len(kinds.get(kind, []))} {kind}, the rule {count}")

        # gate inputs and flop data on the cluster's own tie cell
        ties = kinds.get("tie", [])
        tie_net = None
        if len(ties) == 1:
            tie_pins = [pin for pin, info in macros[settings["spare_tie"]]["pins"].items()
                        if info["direction"] == "OUTPUT"]
            tie_net = netlist.net_of.get((ties[0], tie_pins[0]))
            if tie_net is None:
                problems.append(f"{ties[0]} drives no net")
        for kind, names in sorted(kinds.items()):
            if kind == "tie":
                continue
            for name in names:
                pins = ["D"] if kind in flop_kinds else [
                    pin for pin, info in macros[gates[kind][0]]["pins"].items()
                    if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
                for pin in pins:
                    net = netlist.net_of.get((name, pin))
                    if tie_net is not None and net != tie_net:
                        problems.append(f"{name}/{pin} is on {net or 'no net'}, not on {tie_net} of {prefix}_tie")

        # cells round the cluster's centre
        names = [name for group in kinds.values() for name in group]
        middle = (sum(centres[name][0] for name in names) / len(names),
                  sum(centres[name][1] for name in names) / len(names))
        for name in names:
            gap = math.dist(centres[name], middle) / dbu
            if widest is None or gap > widest[0]:
                widest = (gap, name)
            if gap > SPARE_CLUSTER_RADIUS:
                problems.append(f"{name} is {gap:.1f} um from the centre of {prefix}, "
                                f"the rule at most {SPARE_CLUSTER_RADIUS:g}")
    if resized:
        print(f"     {len(resized)} spare flop(s) sized from {settings['spare_flop']}: {', '.join(resized)}")
    if widest:
        print(f"     {len(clusters)} clusters of {len(centres)} cells, the farthest {widest[1]} at {widest[0]:.1f} um "
              f"from its cluster's centre")
    checker.record(f"spare clusters ({len(clusters)})", problems)

    problems = [f"{name} lies in the keep-out {show(keepout, dbu)}" for name in centres for keepout in keepouts
                if overlaps(component_box(design["components"][name], macros, dbu), keepout)]
    checker.record(f"spare keep-outs ({len(keepouts)})", problems)

    # registers by clock, each within reach of a spare flop of its own clock
    registers = {clock: [] for clock in clocks}
    problems = []
    for name, component in sorted(design["components"].items()):
        if not component["master"].startswith("SDFH") or name.startswith("spare_"):
            continue
        root = netlist.clock_root(name)
        if root not in registers:
            problems.append(f"{name} is clocked from {root}, not from a clock with spare flops ({', '.join(clocks)})")
        elif component["location"] is None:
            problems.append(f"{name} is not placed")
        else:
            registers[root].append(name)
    checker.record("register clocks", problems)

    reach = um(SPARE_REACH, dbu)
    for clock in clocks:
        spares = [name for name, root in flops.items() if root == clock]
        grid = {}
        for name in spares:
            grid.setdefault((int(centres[name][0] // reach), int(centres[name][1] // reach)), []).append(name)
        worst = None
        problems = []
        for name in registers[clock] if spares else []:
            centre = cell_centre(design["components"][name], macros, dbu)
            column, row = int(centre[0] // reach), int(centre[1] // reach)
            near = [spare for i in (-1, 0, 1) for j in (-1, 0, 1) for spare in grid.get((column + i, row + j), [])]
            gap, spare = min(((math.dist(centre, centres[spare]), spare) for spare in near), default=(math.inf, None))
            if gap > reach:
                gap, spare = min((math.dist(centre, centres[spare]), spare) for spare in spares)
                problems.append(f"{name} at {show(centre, dbu)} is {gap / dbu:.1f} um from {spare}, "
                                f"the rule at most {SPARE_REACH:g}")
            if worst is None or gap > worst[0]:
                worst = (gap, name, spare)
        served = {SPARE_NAME.fullmatch(name).group(1) for name in spares}
        text = f"{clock}: {len(served)} clusters, {len(spares)} spare flops, {len(registers[clock])} registers"
        if worst:
            text += f", worst {worst[0] / dbu:.1f} um from {worst[1]} to {worst[2]}"
        print(f"     {text}")
        if not registers[clock]:
            problems.append(f"no registers on {clock}")
        elif not spares:
            problems.append(f"no spare flops for the {len(registers[clock])} registers of {clock}")
        checker.record(f"spare reach {clock}", problems)


def main():
    parser = argparse.ArgumentParser(description="Holds a level's DEF to its floorplan and pin rules, a placed or "
                                                 "routed level to its spare cell rule, and a placed level to its "
                                                 "utilization and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=("pins", "placed", "routed"), default="placed",
                        help="pins: the floorplan with pins, before taps; placed (default): from placement on, with "
                             "spare cells, utilization and scan; routed: from global routing on, with spare cells and "
                             "the routing blockages")
    parser.add_argument("--settings", help="default: flow/settings_DESIGN.tcl")
    parser.add_argument("--limits", help="default: signoff/DESIGN.limits.toml")
    parser.add_argument("--block-lef", action="append", default=[], help="LEF of a block, in place of the settings' own")
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    design = read_def(arguments.def_file)
    if design["name"] not in RULES:
        raise ValueError(f"no floorplan rules for {design['name']}")
    rules = RULES[design["name"]]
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

    stage = arguments.stage
    checker = Checker()
    check_settings(design, settings, checker)
    check_outline(design, rules, checker)
    check_rows(design, rules, stage, checker)
    check_macros(design, rules, macros, checker)
    check_halos(design, rules, macros, stage, checker)
    check_placement_blockages(design, rules, macros, stage, checker)
    check_routing_blockages(design, rules, macros, stage, checker)
    if "channels" in rules:
        check_channels(design, rules, macros, stage, checker)
        check_margins(design, rules, macros, stage, checker)
    check_regions(design, rules, stage, checker)
    if stage != "pins":
        check_clock_entry(design, rules, macros, stage, checker)
    check_pins(design, rules, macros, checker)
    check_routing_layers(design, settings, limits, checker)
    if stage != "pins":
        netlist = Netlist(design, macros)
        check_spares(design, settings, macros, netlist, checker)
    if stage == "placed":
        check_utilization(design, settings, macros, checker)
        check_scan(design, settings, netlist, checker)

    checks = {"pins": "floorplan", "placed": "floorplan, spare cells and scan", "routed": "floorplan and spare cells"}
    print(f"{'FAIL' if checker.failures else 'PASS'} {design['name']} {checks[stage]} ({stage}): "
          f"{checker.failures} check(s) failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL the check could not run: {error!r}")
        sys.exit(2)
